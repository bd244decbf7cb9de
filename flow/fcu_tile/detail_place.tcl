# Tile repair and detailed placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $results_dir/5_2_stitch.odb
read_sdc $::env(SDC_FILE)

# Route the tile on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

# Buffer the ports, so that the unit sees one buffer at each tile pin
buffer_ports -inputs -outputs

# Buffer scan_en and every net over its slew or load limit
# Case analysis would hide the shift enable's load from repair, so it is lifted while repair
# builds the enable's buffer tree, and set again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner, then legalize
# High effort rebuilds logic on the late paths and places it again, for 16 ps of worst slack
# and 40 s more.
estimate_parasitics -placement
set_repair_effort high
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_report place

write_db $results_dir/5_place.odb
write_def $results_dir/5_place.def
