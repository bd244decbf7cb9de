# Unit floorplan and scan check

set flow_dir [file dirname [info script]]
source $flow_dir/../common/floorplan_checks.tcl
source $flow_dir/../common/unit_stack.tcl
source $flow_dir/spine.tcl
set_thread_count $::env(THREADS)
read_db $::env(PLACED_DB)
puts "check: fcu from $::env(PLACED_DB)"

set block [ord::get_db_block]
set die [$block getDieArea]
set width [check_um [$die dx]]
set height [check_um [$die dy]]

# Check the fill of the top's cells between tiles and SRAMs
# The top's cells take about 30% of the space that the macros leave, margins and channels
# included, and 66% is the fill that the tiles are sized for.
check_utilization 20 66

# Check the outline against the specification's 1:3, within 5%
set aspect [expr {$height / $width}]
check_result "unit aspect" [expr {$aspect >= 2.85 && $aspect <= 3.15}] \
  [format "%.3f x %.3f um, 1:%.3f (1:2.85 to 1:3.15)" $width $height $aspect]

# Collect tiles and SRAM columns
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  lappend tiles [$block findInst u_tile_$t]
}
set columns [dict create]
foreach inst [check_find_macros u_group_*] {
  if {[regexp {^u_group_([0-9]+)\.} [$inst getName] -> group]} {
    dict lappend columns $group $inst
  }
}
set spine_low 1e9
set spine_high -1e9
foreach inst [check_find_macros u_group_*] {
  set spine_low [expr {min($spine_low, [check_um [[$inst getBBox] yMin]])}]
  set spine_high [expr {max($spine_high, [check_um [[$inst getBBox] yMax]])}]
}

# Check the tile stack: order, orientation and a shared west edge
if {"NULL" in $tiles || [dict size $columns] != 8} {
  check_result "tile stack" 0 "found [llength [lsearch -all -not $tiles NULL]] of 8 tiles and [dict size $columns] of 8 SRAM columns"
} else {
  set faults {}
  set west [[[lindex $tiles 0] getBBox] xMin]
  for {set t 0} {$t < 8} {incr t} {
    set inst [lindex $tiles $t]
    set box [$inst getBBox]
    set above [expr {$t < 4}]
    set expected [expr {$above ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} { lappend faults "u_tile_$t [$inst getOrient], not $expected" }
    if {$above && [check_um [$box yMin]] < $spine_high} { lappend faults "u_tile_$t not above the spine" }
    if {!$above && [check_um [$box yMax]] > $spine_low} { lappend faults "u_tile_$t not below the spine" }
    if {$t != 0 && $t != 4 && [$box yMax] > [[[lindex $tiles [expr {$t - 1}]] getBBox] yMin]} {
      lappend faults "u_tile_$t not under u_tile_[expr {$t - 1}]"
    }
    if {[$box xMin] != $west} { lappend faults "u_tile_$t west edge at [check_um [$box xMin]] um" }
  }
  check_result "tile stack" [expr {[llength $faults] == 0}] \
    "tiles 0 to 3 R0 down from the north edge, 4 to 7 MX down to the south edge [lrange $faults 0 4]"
}

# Check the channels between tiles and to the spine
# Each channel must be open and at most 10 um, as the specification allows, and 5 um is planned.
proc channel {low_box high_box} {
  return [check_um [expr {[$high_box yMin] - [$low_box yMax]}]]
}
if {"NULL" ni $tiles && [dict size $columns] == 8} {
  set figures {}
  set wrong {}
  foreach {upper lower} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set gap [channel [[lindex $tiles $lower] getBBox] [[lindex $tiles $upper] getBBox]]
    lappend figures [format "%d-%d %.3f" $upper $lower $gap]
    if {$gap <= 0.0 || $gap > 10.0} { lappend wrong "$upper-$lower" }
  }
  check_result "tile channels" [expr {[llength $wrong] == 0}] "[join $figures {, }] um (open, at most 10) $wrong"

  # The SRAM columns sit at the middle of the spine, with rows of the spine's cells above and below
  set upper_gap [expr {[check_um [[[lindex $tiles 3] getBBox] yMin]] - $spine_high}]
  set lower_gap [expr {$spine_low - [check_um [[[lindex $tiles 4] getBBox] yMax]]}]
  check_result "spine gaps" [expr {$upper_gap >= 5.0 && $lower_gap >= 5.0 && abs($upper_gap - $lower_gap) <= 1.0}] \
    [format "tile 3 to the SRAM columns %.3f um, SRAM columns to tile 4 %.3f um (at least 5, equal within 1)" \
    $upper_gap $lower_gap]
} else {
  check_result "tile channels" 0 "not measured without eight tiles and eight SRAM columns"
  check_result "spine gaps" 0 "not measured without eight tiles and eight SRAM columns"
}

# Check that no SRAM is turned by 90 degrees
# The kit fixes the direction of fins and gates over the die, so a macro may be mirrored or
# turned by 180 degrees, never by 90.
set turned {}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} { continue }
  incr srams
  if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend turned "[$inst getName] ([$inst getOrient])" }
}
check_result "SRAM turns" [expr {$srams == 32 && [llength $turned] == 0}] \
  "[expr {$srams - [llength $turned]}] of $srams SRAMs in R0, R180, MX or MY [lrange $turned 0 4]"

# Check the SRAM orientation, one column a bank group
# The left column of each pair is mirrored so that its pins face the pair's channel.
for {set group 0} {$group < 8} {incr group} {
  check_macro_orientation "u_group_$group.*" [expr {$group % 2 == 0 ? "MY" : "R0"}]
}

# Side of a macro that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      lappend sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend sides east
    } else {
      lappend sides other
    }
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? $sides : "mixed"}]
}

# Check each column: four SRAMs stacked, columns in group order, pins facing the pair's channel
set faults {}
set channels {}
set previous_right -1e9
for {set group 0} {$group < 8} {incr group} {
  if {![dict exists $columns $group] || [llength [dict get $columns $group]] != 4} {
    lappend faults "group $group has no column of four"
    continue
  }
  set insts [dict get $columns $group]
  set left [[[lindex $insts 0] getBBox] xMin]
  set right [[[lindex $insts 0] getBBox] xMax]
  set facing [expr {$group % 2 == 0 ? "east" : "west"}]
  set low 1e12
  set high -1e12
  set height 0
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMin] != $left} { lappend faults "[$inst getName] off its column" }
    set side [pin_side $inst]
    if {$side ne $facing} { lappend faults "[$inst getName] pins $side" }
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    incr height [$box dy]
  }
  if {$high - $low != $height} { lappend faults "group $group not stacked without gaps" }
  if {$left < $previous_right} { lappend faults "group $group not right of group [expr {$group - 1}]" }
  if {$group % 2 == 1} {
    lappend channels [format %.3f [check_um [expr {$left - $previous_right}]]]
  }
  set previous_right $right
}
check_result "SRAM columns" [expr {[llength $faults] == 0}] \
  "even groups face east and odd groups west across channels of $channels um [lrange $faults 0 4]"

# Check the keep-out that the floorplan leaves around every macro
check_keepout u_group_* $macro_halo
check_keepout u_tile_* $macro_halo

# Check pin sides
set west {lane_valid* lane_id* lane_ready* clk rst_n}
set east {out_valid* out_id* out_offset* out_ready*}
set north {reg_* scan_* test_mode}
check_pin_side "lane pins" west {lane_valid* lane_id* lane_ready*}
check_pin_side "output pins" east $east
check_pin_side "register and test pins" north $north
check_pins_covered [concat $west $east $north]
set spine_center [expr {($spine_low + $spine_high) / 2}]
check_pin_position clk west $spine_center 4.0
check_pin_position rst_n west $spine_center 4.0

# Check that each tile's lane and output pins lie level with it
# Tile t takes lanes 8t to 8t + 7, IDs 256t to 256t + 255 and offsets 32t to 32t + 31.
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(lane|out)_(valid|id|offset|ready)\[([0-9]+)\]$} [$bterm getName] -> side kind index]} { continue }
  set per_tile [dict get {valid 8 id 256 offset 32 ready 1} $kind]
  set tile [lindex $tiles [expr {$index / $per_tile}]]
  if {$tile eq "" || $tile eq "NULL"} {
    lappend faults "[$bterm getName] has no tile"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set tile_box [$tile getBBox]
  if {[$box yMin] < [$tile_box yMin] || [$box yMax] > [$tile_box yMax]} { lappend faults [$bterm getName] }
  incr counted
}
check_result "pins level with tiles" [expr {$counted > 0 && [llength $faults] == 0}] \
  "[expr {$counted - [llength $faults]}] of $counted lane and output pins within their tile's height [lrange $faults 0 4]"

# Check that no signal pin overlaps a supply wire on its layer
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict lappend supply_boxes [[$box getTechLayer] getName] $box }
    }
  }
}
set shorted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach pin [$bpin getBoxes] {
      set layer [[$pin getTechLayer] getName]
      if {![dict exists $supply_boxes $layer]} { continue }
      foreach box [dict get $supply_boxes $layer] {
        if {[$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax] && [$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax]} {
          lappend shorted [$bterm getName]
          break
        }
      }
    }
  }
}
check_result "pins clear of the grid" [expr {[dict size $supply_boxes] > 0 && [llength $shorted] == 0}] \
  "[llength $shorted] signal pins on a supply wire [lrange $shorted 0 4]"

# Check scan: every flop of the top on chains 32 to 39, tile chains 0 to 31 through the tiles
check_full_scan {SDF*} {DFF* DHL* DLL* ASYNC_DFF*}
check_scan_chains 40

# Check that chain 4t + i passes tile t from its scan_in[i] to its scan_out[i] and nothing else,
# and that chains 32 to 39 pass no tile
set faults {}
for {set chain 0} {$chain < 40} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend faults "no scan_in\[$chain\]"
    continue
  }
  set net [$start getNet]
  set passed {}
  set flops 0
  for {set step 0} {$step < 100000} {incr step} {
    set loads [check_chain_loads $net]
    if {[llength $loads] != 1} { break }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} { break }
    if {$kind eq "block"} {
      set driver [$object getFirstOutput]
      if {$driver eq "NULL"} { break }
      lappend passed "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      set net $object
    } else {
      incr flops
      set net [[$object findITerm $::check_scan_output] getNet]
      if {$net eq "NULL"} { break }
    }
  }
  if {$chain < 32} {
    set expected [list "u_tile_[expr {$chain / 4}]/scan_out\[[expr {$chain % 4}]\]"]
    if {$passed ne $expected || $flops != 0} {
      lappend faults "chain $chain passes {$passed} and $flops flops"
    }
  } elseif {[llength $passed] > 0} {
    lappend faults "chain $chain passes $passed"
  }
}
check_result "tile chains" [expr {[llength $faults] == 0}] \
  "chains 0 to 31 each pass one tile chain in order, 32 to 39 none [lrange $faults 0 4]"

# Check that chains 32 to 38 hold core clock flops alone and chain 39 register clock flops alone
# The shift mode drops hold between clk and reg_clk, which holds only while no chain crosses.
source $flow_dir/clock_domain.tcl
set faults {}
set counts {}
for {set chain 32} {$chain < 40} {incr chain} {
  set expected [expr {$chain == 39 ? "reg_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set switches 0
  set others 0
  set flops 0
  while {1} {
    set loads [check_chain_loads $net]
    if {[llength $loads] != 1} { break }
    lassign [lindex $loads 0] kind object
    if {$kind ne "flop"} { break }
    set domain [clock_domain $object]
    if {$previous ne "" && $domain ne $previous} { incr switches }
    if {$domain ne $expected} { incr others }
    set previous $domain
    incr flops
    set net [[$object findITerm $::check_scan_output] getNet]
    if {$net eq "NULL"} { break }
  }
  lappend counts $flops
  if {$flops == 0} {
    lappend faults "chain $chain holds no flop"
  } elseif {$switches > 0 || $others > 0} {
    lappend faults "chain $chain switches clocks $switches times, $others flops not on $expected"
  }
}
check_result "scan domains" [expr {[llength $faults] == 0}] \
  "chains 32 to 38 on clk and 39 on reg_clk, of $counts flops [lrange $faults 0 4]"

# Check routing layers against the specification's top layers
set limits [open $flow_dir/../../signoff/fcu.limits.toml]
set text [read $limits]
close $limits
set signal_top ""
set supply_top ""
regexp -line {^top_layer\s*=\s*"(M[0-9])"} $text -> signal_top
regexp -line {^top_supply_layer\s*=\s*"(M[0-9])"} $text -> supply_top
if {$signal_top eq "" || $supply_top eq ""} {
  check_result "routing layers" 0 "no top_layer or top_supply_layer in the limits"
} else {
  check_routing_layers $signal_top $supply_top
  set tech [[ord::get_db] getTech]
  set signal_level [[$tech findLayer $signal_top] getRoutingLevel]

  # Check that the layers above the signal top carry nothing but the supplies
  set signal_shapes {}
  set supply_shapes 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $signal_level} { continue }
        if {$supply} { incr supply_shapes } else { lappend signal_shapes [$net getName] }
      }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $signal_level} { lappend signal_shapes [$net getName] }
      }
    }
  }
  set signal_shapes [lsort -unique $signal_shapes]
  check_result "power-only layers" [expr {$supply_shapes > 0 && [llength $signal_shapes] == 0}] \
    "$supply_shapes supply shapes above $signal_top, [llength $signal_shapes] signal nets there [lrange $signal_shapes 0 4]"

  # Check the flow's own layer settings in every unit script
  set settings 0
  set wrong {}
  foreach script [glob $flow_dir/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*set_routing_layers\s} $line]} { continue }
      foreach {option range} [lrange [regexp -inline -all {\S+} $line] 1 end] {
        if {![regexp {^M([0-9])-M([0-9])$} $range -> low high]} {
          lappend wrong "[file tail $script]: $option $range"
        } elseif {$high > $signal_level || $low < 1} {
          lappend wrong "[file tail $script]: $option $range"
        }
        incr settings
      }
    }
    close $file
  }
  check_result "layer settings" [expr {$settings > 0 && [llength $wrong] == 0}] \
    "$settings layer ranges in the unit scripts, [llength $wrong] beyond M1 to $signal_top $wrong"
}

# Check the fill of each spine channel between the facing columns of a pair
# A channel holds the queues of two groups and stays under 70% for the router.
set faults {}
set figures {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left_group [expr {2 * $pair}]
  set right_group [expr {2 * $pair + 1}]
  if {![dict exists $columns $left_group] || ![dict exists $columns $right_group]} {
    lappend faults "pair $pair has no columns"
    continue
  }
  set x_low [[[lindex [dict get $columns $left_group] 0] getBBox] xMax]
  set x_high [[[lindex [dict get $columns $right_group] 0] getBBox] xMin]
  set y_low 1e12
  set y_high -1e12
  foreach inst [concat [dict get $columns $left_group] [dict get $columns $right_group]] {
    set y_low [expr {min($y_low, [[$inst getBBox] yMin])}]
    set y_high [expr {max($y_high, [[$inst getBBox] yMax])}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} { continue }
    set overlap [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    if {$overlap > 0} {
      set row_area [expr {$row_area + [check_um $overlap] * [check_um [$box dy]]}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    set box [$inst getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box xMin] >= $x_low && [$box xMax] <= $x_high} {
      set cell_area [expr {$cell_area + [check_um [$master getWidth]] * [check_um [$master getHeight]]}]
    }
  }
  if {$row_area <= 0.0} {
    lappend faults "channel $pair has no rows"
    continue
  }
  set percent [expr {100.0 * $cell_area / $row_area}]
  lappend figures [format "%d %.1f%%" $pair $percent]
  if {$percent < 10.0 || $percent > 70.0} { lappend faults [format "channel %d at %.1f%%" $pair $percent] }
}
check_result "spine channels" [expr {[llength $faults] == 0}] "[join $figures {, }] (10 to 70%) $faults"

check_finish
