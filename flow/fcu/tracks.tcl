# M7 tracks left over the inner tiles

read_db $::env(RESULTS_DIR)/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M7]
set wire_width [$layer getWidth]

# Collect every M7 shape of the grid, vias' M7 metal included
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend shapes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax] [$box getDY]]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDX]]
      }
    }
  }
}

# Count the nets on the spine-facing pins of the tiles beyond each inner tile
proc crossing_nets {tiles} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach t $tiles {
    foreach iterm [[$block findInst u_tile_$t] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[regexp {^(lane_|out_)} [[$iterm getMTerm] getName]]} { continue }
      dict set nets [$net getName] 1
    }
  }
  return [dict size $nets]
}

# Count the tracks over each tile that no shape comes within spacing of, across the tile's height
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
set report [open $::env(REPORTS_DIR)/m7_tracks.txt w]
foreach t {1 2 3 4 5 6} {
  set bbox [[$block findInst u_tile_$t] getBBox]
  set free 0
  set total 0
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$origin + $i * $step}]
    if {$x - $wire_width / 2 < [$bbox xMin] || $x + $wire_width / 2 > [$bbox xMax]} { continue }
    incr total
    set blocked 0
    foreach shape $shapes {
      lassign $shape x_low y_low x_high y_high width
      if {$y_high <= [$bbox yMin] || $y_low >= [$bbox yMax]} { continue }
      set spacing [$layer getSpacing $width [expr {$y_high - $y_low}]]
      if {$x + $wire_width / 2 + $spacing > $x_low && $x - $wire_width / 2 - $spacing < $x_high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} { incr free }
  }
  if {$t < 4} {
    set outer [lrange {0 1 2} 0 [expr {$t - 1}]]
  } else {
    set outer [lrange {7 6 5} 0 [expr {6 - $t}]]
  }
  set demand [crossing_nets $outer]
  set line [format "fcu: u_tile_%d M7 tracks %d, free %d (%.1f%% taken by the grid), %d nets of tiles %s cross it" \
    $t $total $free [expr {100.0 * ($total - $free) / $total}] $demand [join $outer ,]]
  puts $line
  puts $report $line
}
close $report
