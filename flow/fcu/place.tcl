# Unit placement

source [file dirname [info script]]/setup.tcl
read_db $results_dir/4_scan.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place once to learn where the scan flops sit
global_placement -density 0.65

# Sort the scan flops by clock, north to south
source [file dirname [info script]]/clock_domain.tcl
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set domain [clock_domain $inst]
  if {![dict exists $domains $domain]} { error "fcu: [$inst getName] is clocked from '$domain', not clk or reg_clk" }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}

# Stitch chains 32 to 38 through the core clock's flops and 39 through the register clock's
# A chain never mixes the two clocks, because the shift mode drops hold between them.
set strip [expr {round(4.32 * $dbu)}]
foreach {domain ports} {clk {32 33 34 35 36 37 38} reg_clk {39}} {
  set flops [lsort -real -decreasing -index 2 [dict get $domains $domain]]
  set chains [llength $ports]
  set chain_length [expr {int(ceil([llength $flops] / double($chains)))}]
  for {set c 0} {$c < $chains} {incr c} {
    set band [lrange $flops [expr {$c * $chain_length}] [expr {($c + 1) * $chain_length - 1}]]
    set ordered {}
    set strips [dict create]
    foreach flop $band {
      dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
    }
    set forward 1
    foreach key [lsort -integer -decreasing [dict keys $strips]] {
      if {$forward} {
        set row [lsort -integer -increasing -index 1 [dict get $strips $key]]
      } else {
        set row [lsort -integer -decreasing -index 1 [dict get $strips $key]]
      }
      foreach flop $row {
        lappend ordered [lindex $flop 0]
      }
      set forward [expr {!$forward}]
    }

    # Keep a synchronizer's first stage off the chain's end, where the crossing would show
    if {[string match *stage1* [[lindex $ordered end] getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    set port [lindex $ports $c]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${port}_[$inst getName]]
        [$inst findITerm QN] connect $previous
      }
    }

    # Take the chain end off its tie cell and drive the port through a buffer
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "fcu: chain $port holds [llength $ordered] $domain flops"
  }
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
global_connect

# Buffer every port at the unit's edge
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Place again with timing on the top's layers
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -density 0.65 -skip_initial_place
estimate_parasitics -placement

# Buffer scan_en and every net over its slew or load limit
# Case analysis would hide the shift enable's load from repair, so it is lifted while repair
# builds the enable's buffer tree, and set again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner, then legalize
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report $reports_dir/5_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "fcu: placed at %s, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Split the unit's own paths from those that end in a tile's timing view
set own_registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "fcu_tile"} { lappend own_registers $cell }
}
report_checks -path_delay max -from $own_registers -to $own_registers -group_path_count 10 -format end >> $report
report_checks -path_delay max -from $own_registers -to $own_registers -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report
set own_path [lindex [find_timing_paths -path_delay max -from $own_registers -to $own_registers -group_path_count 1 \
  -sort_by_slack] 0]
puts [format "fcu: worst path between the unit's own registers and SRAMs %.1f ps, to %s" \
  [get_property $own_path slack] [get_full_name [get_property $own_path endpoint]]]

# Report the fill of each spine channel, between the facing columns of a pair
set pair_columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} { continue }
  regexp {u_group_([0-9]+)} [$inst getName] -> group
  set bbox [$inst getBBox]
  set pair [expr {$group / 2}]
  if {$group % 2 == 0} {
    dict set pair_columns $pair left [$bbox xMax]
  } else {
    dict set pair_columns $pair right [$bbox xMin]
  }
  if {![dict exists $pair_columns $pair low]} {
    dict set pair_columns $pair low [$bbox yMin]
    dict set pair_columns $pair high [$bbox yMax]
  }
  dict set pair_columns $pair low [expr {min([$bbox yMin], [dict get $pair_columns $pair low])}]
  dict set pair_columns $pair high [expr {max([$bbox yMax], [dict get $pair_columns $pair high])}]
}
set utilization [open $reports_dir/5_place_channels.txt w]
dict for {pair columns} $pair_columns {
  dict with columns {
    set channel_area [expr {double($right - $left) * ($high - $low) / $dbu / $dbu}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      lassign [$inst getLocation] x y
      if {$x >= $left && $x < $right && $y >= $low && $y < $high} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  set line [format "fcu: spine channel %d (groups %d and %d), %.2f um wide, cells %.1f of %.1f um2, %.1f%%" \
    $pair [expr {2 * $pair}] [expr {2 * $pair + 1}] [expr {double($right - $left) / $dbu}] $cell_area $channel_area \
    [expr {100.0 * $cell_area / $channel_area}]]
  puts $line
  puts $utilization $line
}
close $utilization

write_db $results_dir/5_place.odb
write_def $results_dir/5_place.def
