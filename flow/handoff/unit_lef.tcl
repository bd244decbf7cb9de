# Unit abstract with supply pins at the bumps

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]

# Read the bump map
set bumps {}
set map [open $::env(BUMP_MAP)]
foreach line [split [read $map] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "net,*" $line]} { continue }
  lassign [split $line ,] net x y pad
  if {$net ni {VDD VSS} || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "handoff: unparsed line of the bump map: $line"
  }
  lappend bumps [list $net $x $y $pad]
}
close $map
puts "handoff: [llength $bumps] bumps in $::env(BUMP_MAP)"

# Find the M9 straps of each rail, in um from the die's corner
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      dict lappend straps $net [list [expr {double([$box xMin] - $die_left) / $dbu}] \
        [expr {double([$box yMin] - $die_bottom) / $dbu}] [expr {double([$box xMax] - $die_left) / $dbu}] \
        [expr {double([$box yMax] - $die_bottom) / $dbu}]]
    }
  }
  puts "handoff: $net has [llength [dict get $straps $net]] M9 straps"
}

# Cut each bump's pad out of the straps of its rail that run under it
# A pad is a square on the bump's centre. The same straps carry the feed points of the IR check,
# so a strap counts when its centre line lies under the pad.
set ports [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net x y pad
  set half [expr {$pad / 2.0}]
  set rects {}
  foreach strap [dict get $straps $net] {
    lassign $strap left bottom right top
    if {abs(($left + $right) / 2.0 - $x) > $half} { continue }
    set low [expr {max($bottom, $y - $half)}]
    set high [expr {min($top, $y + $half)}]
    if {$high <= $low} { continue }
    lappend rects [format "%.3f %.3f %.3f %.3f" $left $low $right $high]
  }
  if {[llength $rects] == 0} {
    error "handoff: no $net strap on M9 under the bump at ($x, $y)"
  }
  dict lappend ports $net $rects
}

# Read the abstract that the flow wrote
set source [open $::env(FLOW_LEF)]
set lines [split [read $source] \n]
close $source
set size [lsearch -inline -regexp $lines {^\s*SIZE\s}]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $size -> width height]} {
  error "handoff: no SIZE in $::env(FLOW_LEF)"
}

# Check that every signal pin touches an edge of the outline
set pin ""
set off_edge {}
set signal_pins 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    if {$pin ni {VDD VSS}} { incr signal_pins }
    continue
  }
  if {$pin eq "" || $pin in {VDD VSS}} { continue }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    continue
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    set tolerance 0.001
    if {abs($x1) > $tolerance && abs($y1) > $tolerance && abs($x2 - $width) > $tolerance \
      && abs($y2 - $height) > $tolerance} {
      lappend off_edge $pin
    }
  }
}
puts "handoff: $signal_pins signal pins, [llength $off_edge] of their shapes off the outline's edges"
if {[llength $off_edge] > 0} {
  error "handoff: pins off the edge: [lrange [lsort -unique $off_edge] 0 9]"
}

# Write the abstract with one port a bump in place of the flow's supply pins
set output [open $::env(HANDOFF_LEF).new w]
set skip ""
set replaced {}
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^(\s*)PIN\s+(VDD|VSS)\s*$} $line -> indent net]} {
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    puts $output "${indent}PIN $net"
    puts $output "${indent}  DIRECTION INOUT ;"
    puts $output "${indent}  USE $use ;"
    foreach rects [dict get $ports $net] {
      puts $output "${indent}  PORT"
      puts $output "${indent}    LAYER M9 ;"
      foreach rect $rects {
        puts $output "${indent}      RECT $rect ;"
      }
      puts $output "${indent}  END"
    }
    puts $output "${indent}END $net"
    lappend replaced $net
    set skip $net
    continue
  }
  puts $output $line
}
close $output
if {[lsort $replaced] ne {VDD VSS}} {
  file delete $::env(HANDOFF_LEF).new
  error "handoff: the flow's abstract has supply pins [list $replaced], not VDD and VSS"
}
file rename -force $::env(HANDOFF_LEF).new $::env(HANDOFF_LEF)
foreach net {VDD VSS} {
  set count 0
  foreach rects [dict get $ports $net] { incr count [llength $rects] }
  puts "handoff: $net pin has [llength [dict get $ports $net]] ports, one a bump, with $count M9 shapes"
}
puts "handoff: wrote $::env(HANDOFF_LEF)"
