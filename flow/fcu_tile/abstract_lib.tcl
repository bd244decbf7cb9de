# Tile timing view at one corner

source [file dirname [info script]]/setup.tcl
read_db $::env(ABSTRACT_SOURCE)

# Leave the drivers out of the constraints, or their delay would count into every arc
# The tree is built, so the port budgets count from its mean arrival at this corner.
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)

file mkdir $results_dir/abstract
write_timing_model -library_name fcu_tile_$corner -cell_name fcu_tile $results_dir/abstract/fcu_tile_$corner.lib
puts "fcu_tile: timing view at $corner from $::env(ABSTRACT_SOURCE) and $::env(ABSTRACT_SPEF)"
