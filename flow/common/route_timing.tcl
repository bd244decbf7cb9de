# Routed timing, one mode and corner a session

source $::env(LEVEL_SETUP)
set level $::env(LEVEL)
set mode $::env(MODE)

# Read the routed database and its extracted wires, or stop
foreach file [list $::env(ROUTE_DB) $::env(ROUTE_SPEF) $::env(ROUTE_SDC)] {
  if {![file readable $file]} {
    error "$level: no file $file for the routed timing"
  }
}
read_db $::env(ROUTE_DB)

# Read the parasitics, then the constraints with the tree built
# The constraints pick the register that the port budgets count from by its clock arrival, which
# must be read on the extracted wires. One corner a session keeps every clock latency at that
# corner, as sign-off times it.
read_spef $::env(ROUTE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of each check
# The libraries and constraints count time in ps.
set setup [sta::worst_slack -max]
set total [expr {[sta::total_negative_slack -max] / 1000.0}]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end > $::env(ROUTE_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(ROUTE_REPORT)
puts [format "%s: routed, %s at %s, WNS %.1f ps, TNS %.2f ns, hold WNS %.1f ps" \
  $level $mode $corner $setup $total $hold]
