# Power grid as built

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(GRID_REPORT) w]
proc line {text} {
  puts $::report $text
  puts "grid: $text"
}
line "grid of [$block getName] in $::env(HANDOFF_DB)"

# Collect the supply wires of each rail by layer, and its vias
set layers [dict create]
set vias [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend vias $net [list $name $x $y]
        continue
      }
      dict lappend layers $net,[[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Report each layer's straps: direction, width, centres and their pitch
# A strap cut by a macro counts once, by its centre line.
foreach key [lsort [dict keys $layers]] {
  lassign [split $key ,] net layer
  set boxes [dict get $layers $key]
  set across 0
  set along 0
  set widths {}
  set centres {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      incr along
      lappend widths [expr {$y2 - $y1}]
      lappend centres [expr {($y1 + $y2) / 2}]
    } else {
      incr across
      lappend widths [expr {$x2 - $x1}]
      lappend centres [expr {($x1 + $x2) / 2}]
    }
  }
  if {$along > 0 && $across > 0 && [llength [lsort -unique $widths]] > 1} {
    line [format "%s %s %d shapes of mixed direction, widths %s um" $net $layer [llength $boxes] \
      [join [lmap width [lsort -unique -integer $widths] { format %.3f [expr {double($width) / $dbu}] }] ", "]]
    continue
  }
  set longest 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set longest [expr {max($longest, $x2 - $x1, $y2 - $y1)}]
  }
  if {$longest < $dbu} {
    line [format "%s %s %d pads of via stacks" $net $layer [llength $boxes]]
    continue
  }
  set direction [expr {$along >= $across ? "horizontal" : "vertical"}]
  set centres [lsort -unique -integer $centres]
  set steps {}
  for {set i 1} {$i < [llength $centres]} {incr i} {
    lappend steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  }
  set pitch [expr {[llength $steps] ? [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]] : 0}]
  line [format "%s %s %s, %d straps %s um wide, first centre at %.3f um, median pitch %.3f um" $net $layer \
    $direction [llength $centres] [join [lmap width [lsort -unique -integer $widths] \
    { format %.3f [expr {double($width) / $dbu}] }] /] [expr {double([lindex $centres 0]) / $dbu}] \
    [expr {double($pitch) / $dbu}]]
}

# Count the vias of each rail by kind
foreach net {VDD VSS} {
  set kinds [dict create]
  foreach via [dict get $vias $net] {
    dict incr kinds [lindex $via 0]
  }
  dict for {name count} $kinds {
    line "$net via $name: $count"
  }
}

# Count the vias that land on each macro's supply pins, by master and rail
# A tile takes its supply on M5 from the M6 straps, an SRAM on M4 from the M5 straps.
set landing {fcu_tile {^(via5_6|VIA56)} fakeregfile_128x64 {^(via4_5|VIA45)}}
dict for {master pattern} $landing {
  set instances [lsearch -all -inline -exact -index 0 \
    [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] $master]
  if {[llength $instances] == 0} { continue }
  foreach net {VDD VSS} {
    set counts {}
    foreach pair $instances {
      set bbox [[lindex $pair 1] getBBox]
      set count 0
      foreach via [dict get $vias $net] {
        lassign $via name x y
        if {[regexp $pattern $name] && $x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] \
          && $y <= [$bbox yMax]} {
          incr count
        }
      }
      lappend counts $count
    }
    set spread [dict create]
    foreach count $counts { dict incr spread $count }
    set parts [lmap count [lsort -integer [dict keys $spread]] { format "%d on %d" $count [dict get $spread $count] }]
    line "$net vias onto $master pins, an instance: [join $parts {, }]"
    if {[llength [dict keys $spread]] > 1} {
      set least [lindex [lsort -integer [dict keys $spread]] 0]
      set names {}
      foreach pair $instances count $counts {
        if {$count == $least} { lappend names [[lindex $pair 1] getName] }
      }
      line "$net fewest onto $master: [join $names {, }]"
    }
  }
}
close $report
