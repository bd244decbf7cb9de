# Floorplan and scan checks

# An item that can't be measured fails, like one that is out of bounds.
set check_failures 0
set check_items 0

proc check_result {item passed detail} {
  incr ::check_items
  if {$passed} {
    puts "check: PASS  $item: $detail"
  } else {
    incr ::check_failures
    puts "check: FAIL  $item: $detail"
  }
}

proc check_finish {} {
  puts "check: $::check_items items, $::check_failures failed"
  if {$::check_failures > 0} { exit 1 }
}

proc check_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Utilization of the standard cells over the core less its macros
# Physical-only cells (taps and end caps) are left out, as in the placed timing report.
proc check_utilization {low high {physical_only {TAPCELL*}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {[check_um [$core dx]] * [check_um [$core dy]]}]
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[check_um [$master getWidth]] * [check_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
      continue
    }
    set skip 0
    foreach pattern $physical_only {
      if {[string match $pattern [$master getName]]} { set skip 1 }
    }
    if {$skip} { continue }
    set cells [expr {$cells + $area}]
    incr count
  }
  if {$count == 0 || $free <= 0} {
    check_result utilization 0 "no standard cells or no free core area"
    return
  }
  set percent [expr {100.0 * $cells / $free}]
  check_result utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of %.1f um2 (bounds %g to %g%%)" $percent $free $low $high]
}

# Die edge that a pin's shapes touch
proc check_pin_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} { return "none" }
  return $sides
}

# Every pin whose name matches one of the patterns sits on the given edge
proc check_pin_side {item side patterns} {
  set block [ord::get_db_block]
  set matched 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1 }
    }
    if {!$hit || [$bterm getSigType] in {POWER GROUND}} { continue }
    incr matched
    set edge [check_pin_edge $bterm]
    if {$edge ne $side} { lappend wrong "$name ($edge)" }
  }
  if {$matched == 0} {
    check_result $item 0 "no pin matches $patterns"
  } elseif {[llength $wrong] > 0} {
    check_result $item 0 "[llength $wrong] of $matched pins off the $side edge: [lrange $wrong 0 4]"
  } else {
    check_result $item 1 "$matched pins on the $side edge"
  }
}

# Every signal pin is named by one of the side rules
proc check_pins_covered {patterns} {
  set block [ord::get_db_block]
  set loose {}
  set total 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    incr total
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set hit 1 }
    }
    if {!$hit} { lappend loose [$bterm getName] }
  }
  check_result "pins with a side" [expr {$total > 0 && [llength $loose] == 0}] \
    "[expr {$total - [llength $loose]}] of $total signal pins have a side rule [lrange $loose 0 4]"
}

# A pin sits on an edge within a distance of a point along it
proc check_pin_position {name side position tolerance} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    check_result "$name position" 0 "no pin $name"
    return
  }
  set edge [check_pin_edge $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$side in {south north}} {
    set along [check_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  } else {
    set along [check_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set distance [expr {abs($along - $position)}]
  check_result "$name position" [expr {$edge eq $side && $distance <= $tolerance}] \
    [format "%s edge at %.3f um, %.3f um from %.3f um (at most %g)" $edge $along $distance $position $tolerance]
}

# Macros whose instance names match a pattern
proc check_find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Every instance that matches the pattern has one of the given orientations
proc check_macro_orientation {pattern orientations} {
  set insts [check_find_macros $pattern]
  set wrong {}
  foreach inst $insts {
    if {[$inst getOrient] ni $orientations} { lappend wrong "[$inst getName] ([$inst getOrient])" }
  }
  if {[llength $insts] == 0} {
    check_result "orientation $pattern" 0 "no macro matches"
  } else {
    check_result "orientation $pattern" [expr {[llength $wrong] == 0}] \
      "[expr {[llength $insts] - [llength $wrong]}] of [llength $insts] in $orientations [lrange $wrong 0 4]"
  }
}

# No standard cell lies within the keep-out around any macro that matches the pattern
proc check_keepout {pattern width} {
  set macros [check_find_macros $pattern]
  if {[llength $macros] == 0} {
    check_result "keep-out $pattern" 0 "no macro matches"
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($width * $dbu)}]
  set boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set intruders {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  check_result "keep-out $pattern" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $width um of [llength $macros] macros [lrange $intruders 0 4]"
}

# Signal routing layers of the flow, pins and supply wires against the top layers
# The routing layer setting is the one that the placement stages stored in the database.
proc check_routing_layers {signal_top supply_top} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
  set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
  set top [$block getMaxRoutingLayer]
  if {$top <= 0} {
    check_result "routing layers" 0 "the database holds no routing layer setting"
  } else {
    set top_name [[$tech findRoutingLayer $top] getName]
    set bottom_name [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    check_result "routing layers" [expr {$top <= $signal_level}] "signals on $bottom_name to $top_name (top $signal_top)"
  }

  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $signal_level} { lappend high [$bterm getName] }
      }
    }
  }
  check_result "pin layers" [expr {[llength $high] == 0}] "[llength $high] signal pins above $signal_top [lrange $high 0 4]"

  set layers {}
  set high 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
        lappend layers [$layer getName]
        if {[$layer getRoutingLevel] > $supply_level} { incr high }
      }
    }
  }
  set layers [lsort -unique $layers]
  check_result "supply layers" [expr {[llength $layers] > 0 && $high == 0}] \
    "supply wires on $layers, $high shapes above $supply_top"
}

# Every flop is a scan flop
proc check_full_scan {scan_masters plain_masters} {
  set scan 0
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $scan_masters {
      if {[string match $pattern $master]} { incr scan }
    }
    foreach pattern $plain_masters {
      if {[string match $pattern $master]} { lappend plain "[$inst getName] ($master)" }
    }
  }
  check_result "full scan" [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"
}

# Loads of a chain net: scan inputs of scan flops, through buffers, inverters and blocks
# A block is passed from its scan_in pin to the scan_out pin of the same index.
proc check_chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match $::check_scan_master_pattern [$master getName]] && $pin eq $::check_scan_input} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      set out [$inst findITerm "scan_out\[$index\]"]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found [list block [$out getNet]]
      }
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[check_chain_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}

# Each chain runs from its scan_in to its scan_out through every scan flop exactly once
# A chain that ends on a synchronizer's first stage would shift a metastable value out, so its
# last flop may not match the synchronizer pattern.
set check_scan_master_pattern SDF*
set check_scan_input SI
set check_scan_output QN
proc check_scan_chains {chains {synchronizer_first *stage1*}} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[string match $::check_scan_master_pattern [[$inst getMaster] getName]]} { incr total }
  }
  set seen [dict create]
  set faults {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      lappend faults "chain $chain has no scan_in"
      continue
    }
    set net [$start getNet]
    set length 0
    set blocks 0
    set last ""
    set end ""
    while {1} {
      set loads [check_chain_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $chain splits or stops after $length flops ([llength $loads] loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "block"} {
        incr blocks
        set net $object
        continue
      }
      set name [$object getName]
      if {[dict exists $seen $name]} {
        lappend faults "chain $chain meets $name a second time"
        break
      }
      dict set seen $name $chain
      incr length
      set last $name
      set out [$object findITerm $::check_scan_output]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        lappend faults "chain $chain stops at $name, whose output drives nothing"
        break
      }
      set net [$out getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at $end"
    }
    if {$last ne "" && [string match $synchronizer_first $last]} {
      lappend faults "chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $length
    puts "check: chain $chain holds $length flops and $blocks blocks and ends at [expr {$end eq {} ? {nothing} : $end}]"
  }
  set stitched [dict size $seen]
  if {$total == 0} { lappend faults "no scan flops" }
  if {$stitched != $total} { lappend faults "[expr {$total - $stitched}] scan flops on no chain" }
  check_result "scan chains" [expr {[llength $faults] == 0}] \
    "$chains chains of $lengths flops, $stitched of $total scan flops stitched [lrange $faults 0 4]"
}
