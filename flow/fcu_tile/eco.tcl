# Tile timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $results_dir/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results_dir/8_route.spef
stage_report "before ECO"

# Find the misses that are left at either corner, the shift enable's slew included
# Setup counts as missed below a 3 ps margin, because the final extraction after fill has read up
# to 2 ps worse than the routed one.
set setup_margin 3
set block [ord::get_db_block]
set misses 0
foreach scene [sta::scenes] {
  if {[sta::worst_slack -max -scene [$scene name]] < $setup_margin \
    || [sta::worst_slack -min -scene [$scene name]] < 0} {
    incr misses
  }
}
unset_case_analysis [get_ports scan_en]
set misses [expr {$misses + [sta::max_slew_violation_count]}]
set_case_analysis 0 [get_ports scan_en]

# Note each net's pins and their places, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Repair on the extracted parasitics and route the touched nets again
# Wires of every net whose pins changed or moved are destroyed, so that the router draws them
# anew from the incremental global routes. High effort rebuilds the logic of the issue select,
# whose paths of about 20 levels lose the most between the global and the extracted wires.
if {$misses > 0} {
  set before [net_pins $block]
  set_routing_layers -signal M2-M5 -clock M4-M5
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_repair_effort high
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 5
  detailed_placement
  set after [net_pins $block]
  set touched 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "fcu_tile: ECO touched $touched nets"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports_dir/9_eco_drc.rpt \
    {*}[route_time_options $::env(ROUTE_TIME_LIMIT)]
} else {
  puts "fcu_tile: no setup miss within $setup_margin ps and no hold miss after routing, no ECO"
}

# Count the violations left and write the route before extraction
set violations [route_violations $reports_dir/9_eco_check.rpt]
puts "fcu_tile: ECO leaves $violations routing violations"
if {$violations > 0} {
  write_db $results_dir/9_eco_failed.odb
} else {
  write_db $results_dir/9_eco.odb
  write_def $results_dir/9_eco.def
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/9_eco.spef
read_spef $results_dir/9_eco.spef
stage_report eco
if {$violations > 0} {
  error "fcu_tile: $violations routing violations after the ECO, see $reports_dir/9_eco_check.rpt"
}
