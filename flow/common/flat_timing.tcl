# Flat timing of the unit and its tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set report_file $::env(FLAT_REPORT)
set tile_cell fcu_tile
set path_count 5
set problems {}

proc note {text} {
  puts "flat: $::mode $::corner: $text"
}

proc problem {text} {
  lappend ::problems $text
  note "ERROR $text"
}

proc finish {} {
  close $::report
  if {[llength $::problems] > 0} {
    note "FAIL, [llength $::problems] problems"
    exit 1
  }
  note "complete"
  exit 0
}

# Check that every input is there
# Each setting may name several files, and every one must be readable.
set inputs {FLAT_LIBS SRAM_LIB UNIT_NETLIST TILE_NETLIST UNIT_SPEF TILE_SPEF FLAT_SDC}
foreach name $inputs {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    problem "missing input: $name is not set"
    continue
  }
  foreach path $::env($name) {
    if {![file readable $path]} { problem "missing input: $name $path" }
  }
}
if {$clocks ni {propagated ideal}} { problem "FLAT_CLOCKS is $clocks, not propagated or ideal" }
file mkdir [file dirname $report_file]
set report [open $report_file w]
if {[llength $problems] > 0} { finish }
puts $report "Flat timing of fcu, mode $mode, corner $corner, clocks $clocks"
puts $report "Unit netlist $::env(UNIT_NETLIST), parasitics $::env(UNIT_SPEF)"
puts $report "Tile netlist $::env(TILE_NETLIST), parasitics $::env(TILE_SPEF)"
puts $report "Constraints $::env(FLAT_SDC)\n"

# Read the cells, the SRAM and both netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_liberty $::env(SRAM_LIB)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(UNIT_NETLIST)
link_design fcu

# Find the tile instances, each with the tile netlist inside
set tiles {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $tile_cell} { lappend tiles [get_full_name $instance] }
}
note "linked fcu with [llength $tiles] tile instances"
if {[llength $tiles] == 0} {
  problem "no instance of $tile_cell in the unit netlist"
  finish
}
foreach tile $tiles {
  if {[llength [get_cells -quiet $tile/*]] == 0} { problem "$tile holds no cells" }
}

# Check that every connected cell has a timing view
# Cells without pins, such as decaps, carry no timing and may lack one.
set physical 0
foreach scope [list {} [lindex $tiles 0]/] {
  foreach instance [get_cells -quiet ${scope}*] {
    if {[get_property $instance liberty_cell] ne "NULL" || [get_property $instance is_hierarchical]} { continue }
    if {[llength [get_pins -quiet -of_objects $instance]] == 0} {
      incr physical
    } else {
      problem "[get_full_name $instance] ([get_property $instance ref_name]) has no timing view"
    }
  }
}
if {$physical > 0} { note "$physical cells without pins and without a timing view left out" }
if {[llength $problems] > 0} { finish }

# Read the parasitics of the unit and of each tile instance
read_spef $::env(UNIT_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# Check that every net with a load has parasitics
# A driver without a net or without loads needs none. A tie cell's net is constant and is not
# timed, so it may be left out as well.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set constant 0
set partial 0
regexp {Found (\d+) partially} $annotation -> partial
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} { continue }
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} {
    problem "unannotated driver $name is neither pin nor port"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set load_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $load_ports] == 0} { continue }
  if {![get_property $object is_port]} {
    set instance [get_cells -of_objects $object]
    if {[llength [get_pins -quiet -of_objects $instance -filter "direction == input"]] == 0} {
      incr constant
      continue
    }
  }
  incr unannotated
  if {$unannotated <= 10} { puts $report "Net without parasitics: [get_full_name $net] (driver $name)" }
}
note "parasitics: $unannotated loaded nets without, $partial drivers in part, $constant tie nets left out"
if {$unannotated > 0} { problem "$unannotated nets with loads have no parasitics" }
if {$partial > 0} { problem "$partial drivers have parasitics in part only" }

# Read the mode's constraints
# With a clock tree the port budgets count from the mean register arrival, as at sign-off. A
# netlist without a tree is timed with ideal clocks, and every clock latency reads 0.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Report setup and hold over the whole unit
puts $report "Setup and hold\n"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach {check value} [list setup $setup_wns hold $hold_wns] {
  if {abs($value) > 1e20} { problem "no $check check in the design" }
}
set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
note $summary
puts $report "$summary\n"
foreach check {max min} {
  with_output_to_variable text { report_checks -path_delay $check -group_path_count $path_count -digits 1 }
  puts $report $text
}

# Report the worst paths across the tile boundaries
# Every port of a tile instance counts but its clock, in each direction.
foreach direction {input output} title {"into the tiles" "out of the tiles"} {
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins -quiet $tile/* -filter "direction == $direction"] {
      if {![get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  puts $report "Paths $title through [llength $pins] tile pins\n"
  foreach check {max min} name {setup hold} {
    if {[llength $pins] == 0} {
      problem "no tile $direction pin to report paths through"
      break
    }
    with_output_to_variable text {
      report_checks -through $pins -path_delay $check -group_path_count $path_count \
        -format full_clock_expanded -digits 1
    }
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text]
    if {[llength $slacks] == 0} {
      problem "no $name path $title"
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap {all value} $slacks { set value }]]
    note [format "worst %s path %s: %.1f ps" $name $title $worst]
    puts $report $text
  }
}

# Compare the clock arrival at the spine's registers and at each tile's registers
# Arrivals are read at the clock pins of the rising-edge registers on clk, late and early. With
# ideal clocks every arrival is 0 by definition, so only the registers are counted.
puts $report "Clock arrival at registers on clk, $clocks clocks\n"
set groups [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group spine
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      set group $tile
      break
    }
  }
  if {$clocks eq "ideal"} {
    dict lappend groups $group {0.0 0.0}
  } else {
    dict lappend groups $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
foreach group [concat spine $tiles] {
  if {![dict exists $groups $group]} { problem "no register on clk in $group" }
}
if {[dict exists $groups spine]} {
  set spine_late [lmap entry [dict get $groups spine] { lindex $entry 0 }]
  set spine_mean [expr {[tcl::mathop::+ {*}$spine_late] / [llength $spine_late]}]
  puts $report [format "%-10s %9s %9s %9s %9s %11s" Group Registers "Early min" "Late mean" \
    "Late max" "Mean offset"]
  set largest 0.0
  dict for {group entries} $groups {
    set late [lmap entry $entries { lindex $entry 0 }]
    set early [lmap entry $entries { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set offset [expr {$mean - $spine_mean}]
    if {abs($offset) > abs($largest)} { set largest $offset }
    puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %11.1f" $group [llength $entries] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] $offset]
  }
  set tile_late {}
  set tile_early {}
  foreach tile $tiles {
    if {![dict exists $groups $tile]} { continue }
    lappend tile_late {*}[lmap entry [dict get $groups $tile] { lindex $entry 0 }]
    lappend tile_early {*}[lmap entry [dict get $groups $tile] { lindex $entry 1 }]
  }
  if {$clocks eq "ideal"} {
    note "skew: not measured, ideal clocks"
  } elseif {[llength $tile_late] > 0} {
    set spine_early [lmap entry [dict get $groups spine] { lindex $entry 1 }]
    set tile_after [expr {[tcl::mathfunc::max {*}$tile_late] - [tcl::mathfunc::min {*}$spine_early]}]
    set spine_after [expr {[tcl::mathfunc::max {*}$spine_late] - [tcl::mathfunc::min {*}$tile_early]}]
    note [format "skew: tile mean offset from the spine up to %.1f ps, tile late against spine early %.1f ps, spine late against tile early %.1f ps" \
      $largest $tile_after $spine_after]
  }
}
puts $report ""
if {$clocks eq "propagated"} {
  foreach check {setup hold} {
    with_output_to_variable text { report_clock_skew -$check -digits 1 }
    puts $report $text
  }
}

finish
