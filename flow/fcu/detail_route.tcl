# Unit detailed route

source [file dirname [info script]]/setup.tcl
read_db $results_dir/7_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route on the global routes' guides, signals on M2 to M7
detailed_route -output_drc $reports_dir/8_detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists $reports_dir/8_detail_route_drc.rpt]} {
  set drc [open $reports_dir/8_detail_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $drc
}
puts "fcu: detailed route left $violations violations"

write_db $results_dir/8_detail_route.odb
write_def $results_dir/8_detail_route.def
