# Scan chain order by clock leaf

# Cells that a chain link may pass through between two scan flops
proc scan_link_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Clock port that a register's clock pin hangs from, through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Whether a register's output reaches, through logic of a few levels, a register or clock gate
# of another clock: the source of a clock crossing
proc scan_crossing_source {inst} {
  set root [scan_clock_root $inst]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  set visited {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $visited [$net getId]] >= 0 || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend visited [$net getId]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$load findITerm CLK] ne "NULL"} {
        # A register or clock gate: the way ends here
        if {[scan_clock_root $load] ne $root} {
          return 1
        }
        continue
      }
      if {$depth < 8} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return 0
}

# A chain's last flop reaches the scan output port in the functional mode too, so neither a
# synchronizer's first stage nor the source of a crossing may end a chain
proc scan_end_forbidden {inst} {
  return [expr {[string match *stage1* [$inst getName]] || [scan_crossing_source $inst]}]
}

# Find the scan flop, or the end of the chain, that a net feeds through link cells
# Returns {flop INST} or {end ITERMS}, where ITERMS are the link cells' inputs on the way to the
# scan output port in order, empty when the net itself is the port's.
proc scan_next {block net out_port} {
  set queue [list [list $net {}]]
  set visited {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current path
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $visited [$current getId]] >= 0} {
      continue
    }
    lappend visited [$current getId]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $out_port} {
        return [list end $path]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[scan_link_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [concat $path [list $iterm]]]
          }
        }
      }
    }
  }
  error "scan reorder: chain to $out_port is broken at net [$net getName]"
}

# First link cell input on the way to the scan output from which the way serves the port alone
# Placement repair may have buffered the last flop's output for scan and logic together, and
# moving such a buffer would hand that logic to another flop.
proc scan_tail {path out_port} {
  set tail ""
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    set cell [[lindex $path $index] getInst]
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set loads [llength [$output getITerms]]
    set ports [llength [$output getBTerms]]
    if {$index == [llength $path] - 1} {
      set alone [expr {$loads == 1 && $ports == 1}]
    } else {
      set alone [expr {$loads == 2 && $ports == 0}]
    }
    if {!$alone} { break }
    set tail [lindex $path $index]
  }
  if {$tail eq ""} {
    error "scan reorder: the way to $out_port also drives logic next to the port"
  }
  return $tail
}

# Reorder each chain so that flops on one clock leaf follow each other
# A hop between two leaves sees the skew of the tree and most such hops need hold cells, while
# a hop inside one leaf meets hold unaided. Each chain keeps its flops, its ports and its length,
# and the flops of one leaf run as a serpentine in rows, leaf after leaf by their centres.
proc reorder_scan_chains {block chains} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(4.32 * $dbu)}]
  set total_before 0
  set total_after 0
  foreach chain $chains {
    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set net [[$block findBTerm $in_port] getNet]

    # Trace the chain as it stands
    set flops {}
    while {1} {
      lassign [scan_next $block $net $out_port] kind found
      if {$kind eq "end"} {
        if {![llength $found]} {
          error "scan reorder: $out_port is driven straight from a flop"
        }
        set tail [scan_tail $found $out_port]
        break
      }
      lappend flops $found
      set net [[$found findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan reorder: [$found getName] drives no net"
      }
    }
    if {[llength $flops] < 2} {
      continue
    }

    # Group the flops by leaf, and find each leaf's centre
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [scan_clock_net $inst] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $members]
      lappend groups [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Order the leaves as a serpentine over bands, then each leaf's flops the same way
    set keyed {}
    foreach group $groups {
      lassign $group members x y
      set row [expr {$y / $band}]
      lappend keyed [list $members $row [expr {$row % 2 == 0 ? $x : -$x}]]
    }
    set ordered {}
    foreach group [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      set flop_keys {}
      foreach inst [lindex $group 0] {
        lassign [$inst getLocation] x y
        set row [expr {$y / round(1.08 * $dbu)}]
        lappend flop_keys [list $inst $row [expr {$row % 2 == 0 ? $x : -$x}]]
      }
      foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $flop_keys]] {
        lappend ordered [lindex $entry 0]
      }
    }

    # Keep synchronizers' first stages and crossing sources away from the chain's end: the
    # nearest flop before them that is neither takes the last place
    if {[scan_end_forbidden [lindex $ordered end]]} {
      set last -1
      for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
        if {![scan_end_forbidden [lindex $ordered $i]]} {
          set last $i
          break
        }
      }
      if {$last < 0} {
        error "scan reorder: every flop of chain $chain is a synchronizer's first stage or a crossing source"
      }
      puts "scan reorder: chain $chain ends on [[lindex $ordered $last] getName] in place of\
        [[lindex $ordered end] getName]"
      set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    }

    # Count the hops between leaves before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[scan_clock_net [lindex $flops $i]] ne [scan_clock_net [lindex $flops [expr {$i - 1}]]]} {
        incr before
      }
      if {[scan_clock_net [lindex $ordered $i]] ne [scan_clock_net [lindex $ordered [expr {$i - 1}]]]} {
        incr after
      }
    }
    incr total_before $before
    incr total_after $after

    # Join the flops in the new order, and the last one to the chain's end
    set source [[$block findBTerm $in_port] getNet]
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $source
      set source [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $source
    puts [format "scan reorder: chain %d, %d flops, %d hops between leaves before and %d after" \
      $chain [llength $ordered] $before $after]
  }

  # Remove link cells that drive nothing now
  set removed 1
  set total_removed 0
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![scan_link_cell $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set loads 0
      set output_net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      if {$output_net ne "NULL"} {
        set loads [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
      }
      if {$loads == 0 && ![$inst isDoNotTouch]} {
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} {
          odb::dbNet_destroy $output_net
        }
        incr removed
      }
    }
    incr total_removed $removed
  }
  puts [format "scan reorder: %d hops between leaves before, %d after, %d idle link cells removed" \
    $total_before $total_after $total_removed]
}
