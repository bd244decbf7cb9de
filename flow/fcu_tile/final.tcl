# Tile fill and final views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $results_dir/9_eco.odb

# Fill every gap in the rows and join the fill to the rails
# Each threshold flavour has its own implant layer, so each gets fill of its own flavour.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Stop if the shift enable reaches its flops and clock gates without a buffer tree
set enable_loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
puts "fcu_tile: scan_en drives $enable_loads pins"
if {$enable_loads > 64} {
  error "fcu_tile: scan_en drives $enable_loads pins, so it has no buffer tree"
}

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/final.v

# Extract and write parasitics for each corner
# The kit has one set of extraction rules, so the corners' files hold the same wires and differ
# only in name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner {SS TT FF} {
  write_spef $results_dir/fcu_tile_$spef_corner.spef
}

# Report the final timing with the tree's port budgets
# The parasitics are read after the constraints, since a load set later is timed wrongly until
# they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results_dir/fcu_tile_SS.spef
stage_report final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/final_timing.rpt
