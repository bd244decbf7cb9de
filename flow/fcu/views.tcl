# Unit hand-off views

source [file dirname [info script]]/setup.tcl
read_db $results_dir/10_final.odb
set views_dir $results_dir/views
file mkdir $views_dir

# Write the abstract, the netlist and the grid's description in the session of the LEF
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fcu.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/fcu.v
  puts "fcu: wrote $views_dir/fcu.lef and $views_dir/fcu.v"
  exit
}

# Extract the corner's parasitics and write its timing view, one corner a session
# The view is written without input drivers, because a driver's delay would count into every
# arc of the model.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/fcu_$corner.spef
read_spef $views_dir/fcu_$corner.spef
set ::clock_tree_built 1
set ::sdc_no_drivers 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name fcu_$corner -cell_name fcu $views_dir/fcu_$corner.lib
puts "fcu: wrote $views_dir/fcu_$corner.spef and $views_dir/fcu_$corner.lib"
