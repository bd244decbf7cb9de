# Unit global route

source [file dirname [info script]]/setup.tcl
read_db $results_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and the upper levels of the trees on M6 and M7
# M8 and M9 carry the supply alone. A fifth of each signal layer is held back for the pin access
# and vias of detailed routing.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $reports_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "fcu: [stage_summary "global route before repair"]"

# Repair on the routes' parasitics, then route the changed nets again
# Case analysis would hide the shift enable's tree from repair, so it is lifted for repair_design,
# which keeps a tenth of each slew limit in hand for the detailed routes.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental

# Report timing and congestion
estimate_parasitics -global_routing
set report $reports_dir/7_global_route_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "fcu: [stage_summary "global route"]"

write_db $results_dir/7_global_route.odb
write_def $results_dir/7_global_route.def
