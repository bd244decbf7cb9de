# Tile global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $results_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route signals on M2 to M5 and the tree's upper levels on M4 and M5
# The tile owns no layer above M5, which the unit crosses with its own wires. A quarter of each
# layer's capacity is held back for detailed routing's pin access and vias.
set_routing_layers -signal M2-M5 -clock M4-M5
set_wire_rc -clock -layers {M4 M5}
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $reports_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report "global route"

# Repair on the routes' parasitics, then route the changed nets again
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_repair_effort high
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
stage_report grt
write_db $results_dir/7_grt.odb
write_def $results_dir/7_grt.def
