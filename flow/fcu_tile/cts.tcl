# Tile clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $results_dir/5_place.odb
read_sdc $::env(SDC_FILE)

# Route the tree's upper levels on M4 and M5, and price its wires there
set_routing_layers -signal M2-M5 -clock M4-M5
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement

# Build the tree on clk
# The skew bound keeps the tree builder from spending skew on timing, so that every register
# on a port path stays near the mean arrival that the port budgets count from.
clock_tree_synthesis {*}[clock_skew_options 25]
set_propagated_clock [all_clocks]

# Chain the scan flops leaf by leaf, so that few shift hops see the tree's skew
source [file dirname [info script]]/../common/scan_reorder.tcl
reorder_scan_chains [ord::get_db_block] {0 1 2 3}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
stage_report "tree built"

# Repair slew and load, the shift enable's tree included
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold at both corners with a margin
# The 10 ps margin is for what routing and the unit's flat timing take from hold later.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report cts
write_db $results_dir/6_cts.odb
write_def $results_dir/6_cts.def
