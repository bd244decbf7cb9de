# Tile detailed route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $results_dir/7_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route on M2 to M5 along the global routes
# The time limit stops a route that does not converge, and the violations left are reported.
set drc_report $reports_dir/8_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report \
  {*}[route_time_options $::env(ROUTE_TIME_LIMIT)]

# Count the violations left
set violations [route_violations $reports_dir/8_route_check.rpt]
puts "fcu_tile: detailed route leaves $violations violations"

# Write the route before extraction, which drops the router's patches
# A route with violations is kept under another name, so that no later stage takes it.
if {$violations > 0} {
  write_db $results_dir/8_route_failed.odb
} else {
  write_db $results_dir/8_route.odb
  write_def $results_dir/8_route.def
}

# Extract for the ECO and report
# The timer takes extracted parasitics only from a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route.spef
read_spef $results_dir/8_route.spef
stage_report route
if {$violations > 0} {
  error "fcu_tile: $violations routing violations, see $reports_dir/8_route_check.rpt"
}
