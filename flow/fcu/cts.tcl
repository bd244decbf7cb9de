# Unit clock tree

source [file dirname [info script]]/setup.tcl
read_db $results_dir/5_place.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Take the SRAM clock pins off clk until the register tree stands
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers that face them, and hold repair would pay for it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} { continue }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} { error "fcu: [$inst getName]/$pin is not on clk" }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# Take the tile clock pins off clk, for the trunk built after the register tree
set tile_clock_pins {}
for {set t 0} {$t < 8} {incr t} {
  set iterm [[$block findInst u_tile_$t] findITerm clk]
  $iterm disconnect
  lappend tile_clock_pins $iterm
}
puts "fcu: [llength $sram_clock_pins] SRAM and [llength $tile_clock_pins] tile clock pins taken off clk"

# Estimate clock wires on M5 and keep the upper levels of every tree on M6 and M7
# The platform's clock wire value is about two and a half times the resistance of M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7

# Build the register tree from LVT buffers, with leaf clusters of up to 30 sinks within 60 um
# The stock choice of cells and clusters gave about 495 ps of latency at SS, and this one
# about 360 ps with less skew. Less latency leaves less to on-chip variation between the
# tree and the tile trunk, which share no buffer.
clock_tree_synthesis -max_skew 25 -apply_ndr root_only -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a clock's rising edge at a pin, early and late averaged, over the corners named
proc clock_arrival {pin {scenes {}}} {
  if {$scenes eq ""} { set scenes $::corners }
  set total 0.0
  foreach scene $scenes {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "fcu: no clock arrival at $pin: $text"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $scenes]}]
}

# Leaf nets of the ungated register tree, with their driver's place
# A leaf net drives register clock pins, and its driver traces back to clk through buffers and
# inverters alone.
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $::clock_net} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [$master getName]]} { return 0 }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
      && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers == 0 || ![ungated $net]} { continue }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
if {[llength $leaves] == 0} { error "fcu: the register tree has no ungated leaf net" }

# Hang each SRAM on the register tree through a leaf buffer of its own
# The buffer taps the net that feeds the nearest ungated leaf buffer, so the SRAM's clock has as
# many stages as the registers around it and adds no load to a register leaf.
set sram_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set taps {}
foreach {read_clock write_clock} $sram_clock_pins {
  set inst [$read_clock getInst]
  set box [$read_clock getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
  }
  set macro_box [$inst getBBox]
  set side [expr {$px <= [$macro_box xMin] ? -1 : 1}]
  set name sram_clock_[llength $taps]
  set buffer [odb::dbInst_create $block $sram_cell $name]
  $buffer setLocation [expr {$px + $side * round(2.0 * $dbu)}] [expr {$py - round(0.5 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $read_clock connect $net
  $write_clock connect $net
  lappend taps [$feed getName]
}
puts "fcu: SRAMs hung on [llength [lsort -unique $taps]] feeds of [llength $leaves] ungated leaf nets"

# Build the tile trunk from the spine's centre
# Every tile gets a branch of the same three stages from one root, straight along the column
# of tile clock pins. The legalizer moves a stage that falls on a macro into the nearest rows.
set trunk_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set last_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tile_3 [[$block findInst u_tile_3] getBBox]
set tile_4 [[$block findInst u_tile_4] getBBox]
set spine_center [expr {([$tile_3 yMin] + [$tile_4 yMax]) / 2}]
set pin_box [[lindex $tile_clock_pins 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

set root [trunk_buffer clock_trunk_root [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $trunk_x $spine_center \
  $clock_net]
set root_net [[$root findITerm Y] getNet]
set branch_heads {}
for {set t 0} {$t < 8} {incr t} {
  set iterm [lindex $tile_clock_pins $t]
  set box [$iterm getBBox]
  set pin_y [expr {$t < 4 ? [$box yMin] : [$box yMax]}]
  set toward [expr {$t < 4 ? -1 : 1}]
  set input $root_net
  for {set stage 1} {$stage <= 3} {incr stage} {
    if {$stage < 3} {
      set y [expr {$spine_center + ($pin_y - $spine_center) * $stage / 3.0}]
      set master $trunk_cell
    } else {
      set y [expr {$pin_y + $toward * 2.0 * $dbu}]
      set master $last_cell
    }
    set inst [trunk_buffer clock_trunk_${t}_$stage $master $trunk_x $y $input]
    if {$stage == 1} { lappend branch_heads $inst }
    set input [[$inst findITerm Y] getNet]
  }
  $iterm connect $input
}
detailed_placement
estimate_parasitics -placement

# Give the trunk a double-width, double-spacing rule
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# Even out the tile branches by the size of their first stage
# The outer tiles' branches carry the longest wires, so the inner branches take weaker first
# stages until each pin arrives with the outermost.
set sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set arrivals {}
for {set t 0} {$t < 8} {incr t} {
  lappend arrivals [clock_arrival u_tile_$t/clk]
}
set target [tcl::mathfunc::max {*}$arrivals]
for {set t 0} {$t < 8} {incr t} {
  set head [lindex $branch_heads $t]
  set best_size [[$head getMaster] getName]
  set best_error [expr {abs($target - [clock_arrival u_tile_$t/clk])}]
  foreach size $sizes {
    replace_cell [$head getName] $size
    set error [expr {abs($target - [clock_arrival u_tile_$t/clk])}]
    if {$error < $best_error} {
      set best_size $size
      set best_error $error
    }
  }
  replace_cell [$head getName] $best_size
}

# Tile insertion delay at each corner: the mean arrival at the tile's registers, early and late
# averaged, from the routed tile's clock report
# The timing views' clock tree paths average the earliest and the latest register (207.9 ps at SS
# against a mean of 218.3 ps), and a balance to them left the tiles' registers 18 to 25 ps after
# the unit's own in the routed unit (flat timing, build of ec807ba). Flat timing counts the port
# budgets from the mean of all registers, so it then missed setup on the lane inputs, and the
# unit's own view asked for hold buffers on them.
set tile_insertion [dict create]
set report [open $::env(TILE_CLOCK_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[llength $line] == 8 && [lindex $line 0] eq "clk" && [lindex $line 1] in $corners} {
    dict set tile_insertion [lindex $line 1] [lindex $line 4]
  }
}
close $report
foreach lib_corner $corners {
  if {![dict exists $tile_insertion $lib_corner]} {
    error "fcu: no mean tile insertion at $lib_corner in $::env(TILE_CLOCK_REPORT)"
  }
}

# Balance the trunk against the register tree at the slow corner
# A tile register is clocked at its pin's arrival plus the tile's own insertion delay. Delay
# stages go ahead of the trunk root while the tiles are early, or ahead of the register tree
# while they are late, until a stage would no longer bring the gap at the slow corner down.
# Setup across the tile ports binds only there, and late tiles also cost hold buffers on the
# lane inputs there. Trunk and tree scale apart between the corners, so the fast corner is left
# to hold repair.
proc register_mean {scene} {
  set total 0.0
  set count 0
  set sampled 0
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} { continue }
    if {[incr count] % 37 != 0} { continue }
    set total [expr {$total + [clock_arrival $pin $scene]}]
    incr sampled
  }
  return [expr {$total / max(1, $sampled)}]
}
proc tile_mean {scene} {
  set total 0.0
  for {set t 0} {$t < 8} {incr t} {
    set total [expr {$total + [clock_arrival u_tile_$t/clk $scene]}]
  }
  return [expr {$total / 8.0 + [dict get $::tile_insertion $scene]}]
}
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_stages 0
set previous_error 1e9
set previous_stage ""
for {set step 0} {$step < 12} {incr step} {
  set gaps {}
  foreach scene $corners {
    set spine [register_mean $scene]
    set tiles [tile_mean $scene]
    lappend gaps [expr {$tiles - $spine}]
    puts [format "fcu: balance step %d at %s, spine registers %.1f ps, tile registers %.1f ps" $step $scene $spine $tiles]
  }
  set slow_gap [lindex $gaps 0]
  set error [expr {abs($slow_gap)}]

  # Take the last stage out again if it made the gap worse
  if {$error >= $previous_error && $previous_stage ne ""} {
    set input [[$previous_stage findITerm A] getNet]
    set output [[$previous_stage findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $previous_stage} { continue }
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $previous_stage
    odb::dbNet_destroy $output
    incr delay_stages -1
    estimate_parasitics -placement
    break
  }
  if {$error < 8.0} { break }
  set previous_error $error

  if {$slow_gap < 0} {
    set input_iterm [$root findITerm A]
    set name clock_trunk_delay_$step
  } else {
    set input_iterm {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $root} { lappend input_iterm $iterm }
    }
    set name clock_spine_delay_$step
  }
  set location [[[lindex $input_iterm 0] getInst] getLocation]
  set delay [odb::dbInst_create $block $delay_cell $name]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  foreach iterm $input_iterm {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $clock_net
  [$delay findITerm Y] connect $delayed
  set previous_stage $delay
  incr delay_stages
  detailed_placement
  estimate_parasitics -placement
}
puts "fcu: trunk balanced with $delay_stages delay stages, tile insertion from its clock report\
  [join [lmap {name value} $tile_insertion {format "%s %.1f ps" $name $value}] {, }]"

# Keep repair off the trunk and its delay stages
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|spine)_} [$inst getName]]} { set_dont_touch [$inst getName] }
}

# Chain the scan flops leaf by leaf, so that few shift hops see the tree's skew
source [file dirname [info script]]/../common/scan_reorder.tcl
reorder_scan_chains $block {32 33 34 35 36 37 38 39}

write_db $results_dir/6_cts_tree.odb

# Time the ports against the tree, as the constraints do once it stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners with a small margin
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing after the tree
set report $reports_dir/6_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "fcu: [stage_summary "clock tree"]"

write_db $results_dir/6_cts.odb
write_def $results_dir/6_cts.def
