# Tile placed timing at the slow corner

source [file dirname [info script]]/setup.tcl
read_db $results_dir/5_place.odb
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $reports_dir/5_place_timing.rpt

# Worst paths and totals, with derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "fcu_tile: placed at %s, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $corner $wns $tns $hold]

# Count cells by threshold flavour and kind
set cells 0
set flavors [dict create R 0 L 0 SL 0]
set kinds [dict create scan_flops 0 clock_gates 0 taps 0 buffers 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr kinds taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { dict incr flavors $flavor }
  if {[string match SDF* $name]} { dict incr kinds scan_flops }
  if {[string match ICG* $name]} { dict incr kinds clock_gates }
  if {[string match BUF* $name]} { dict incr kinds buffers }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "fcu_tile: %d cells, %.1f um2 in a core of %.1f um2, utilization %.1f%%" \
  $cells $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
dict for {flavor count} $flavors {
  puts [format "fcu_tile: %-2s %6d cells, %4.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
dict for {kind count} $kinds {
  puts "fcu_tile: $count $kind"
}

# Show the shift enable's tree: the port's own fanout and the deepest buffer level
set level 0
set frontier [list [[$block findBTerm scan_en] getNet]]
set widest 0
while {[llength $frontier] > 0 && $level < 20} {
  set next {}
  foreach net $frontier {
    set loads [expr {[llength [$net getITerms]]}]
    set widest [expr {max($widest, $loads)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} { lappend next [$out getNet] }
        }
      }
    }
  }
  set frontier $next
  incr level
}
puts "fcu_tile: scan_en tree has $level levels, at most $widest loads a net"

# Trace each scan chain from its scan_in to its scan_out through repair buffers
proc chain_step {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend found {*}[chain_step [$out getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}
set stitched 0
set broken 0
set scan_flops [dict get $kinds scan_flops]
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$length <= $scan_flops} {
    set next [chain_step $net]
    if {[llength $next] != 1} {
      puts "fcu_tile: chain $chain breaks after $length flops with [llength $next] successors"
      incr broken
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { incr broken }
  incr stitched $length
  puts "fcu_tile: chain $chain holds $length flops and ends at $end"
}
if {$broken > 0 || $stitched != $scan_flops} {
  error "fcu_tile: scan chains hold $stitched of $scan_flops scan flops"
}
