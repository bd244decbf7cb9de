# Unit hold pads at the fast corner alone

source [file dirname [info script]]/setup.tcl
read_db $results_dir/9_eco.odb

# Read the constraints on the extracted wires
# They pick the register that the port budgets count from by its clock arrival, as sign-off does
# on its own extraction.
read_spef $results_dir/9_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]

# Read the setup slack of the tile inputs at SS
set setup_slack [dict create]
set input [open $::env(PORT_SETUP)]
foreach line [split [read $input] \n] {
  if {$line eq ""} { continue }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "fcu: unparsed line of $::env(PORT_SETUP): $line"
  }
  dict set setup_slack {*}$line
}
close $input
puts [format "fcu: hold at %s before the pads, worst %.1f ps" $corner [sta::worst_slack -min]]

# Note each cell's master and place, to find the nets that the pads touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Pad the tile inputs from unit ports to a 10 ps hold margin at FF
# The ECO's session loads SS and FF together, where the tile's fast view reads with slow delays,
# and it picks the port budgets' reference register before the wires are extracted. Sign-off
# times FF alone on extracted wires, as this session does. A pad costs up to 22 ps of setup at SS,
# and the pin keeps the ECO's 15 ps for flat timing of the unit with its tiles on top.
set hold_margin 10
set pad_cost 22
set flat_margin 15
set padded 0
set short {}
global_route -start_incremental
foreach pin [get_pins {u_tile_*/lane_valid* u_tile_*/lane_id* u_tile_*/out_ready}] {
  set name [get_full_name $pin]
  if {![dict exists $setup_slack $name]} {
    error "fcu: no setup slack at SS for $name"
  }
  set room [dict get $setup_slack $name]
  for {set step 0} {$step < 3} {incr step} {
    if {[get_property $pin slack_min] >= $hold_margin} { break }
    if {$room - $pad_cost < $flat_margin} {
      lappend short $name
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
    set room [expr {$room - $pad_cost}]
    incr padded
  }
}
puts "fcu: $padded hold pads ahead of tile inputs from the unit's ports"
puts "fcu: [llength $short] tile inputs under the hold margin without setup room [lrange $short 0 4]"

# Legalize with every cell that the pads left alone locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net of a new cell, so the router draws them again
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fcu: [dict size $touched] nets to route again after the pads"
global_route -end_incremental

# Route the touched nets and extract again
detailed_route -output_drc $reports_dir/9_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $reports_dir/9_hold_drc.rpt]} {
  set drc [open $reports_dir/9_hold_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $drc
}
puts "fcu: the ECO route left $violations violations"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/9_hold.spef
read_spef $results_dir/9_hold.spef

# Report hold on the extracted wires
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports_dir/9_hold_timing.rpt
puts [format "fcu: hold at %s after the pads, worst %.1f ps" $corner [sta::worst_slack -min]]

write_db $results_dir/9_hold.odb
write_def $results_dir/9_hold.def
