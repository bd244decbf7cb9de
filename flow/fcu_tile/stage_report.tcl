# Tile stage figures

# Print slack at each loaded corner, then cells and fill, for the log and the table of runs
proc stage_report {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [sta::worst_slack -max -scene $name]
    set tns [sta::total_negative_slack -max -scene $name]
    set hold [sta::worst_slack -min -scene $name]
    puts [format "fcu_tile: %s at %s, WNS %.1f ps, TNS %.2f ns, hold WNS %.1f ps" \
      $stage $name $setup [expr {$tns / 1000.0}] $hold]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || \
        [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "fcu_tile: %s has %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $stage $cells $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]
}

# Check the route and count its violations from the checker's report
# A report that holds lines but no violation the count can read is taken as a failed check.
proc route_violations {report} {
  file delete -force $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "fcu_tile: cannot read the violations in $report"
  }
  return $count
}
