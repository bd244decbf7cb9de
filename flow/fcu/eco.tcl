# Unit timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
read_db $results_dir/8_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]

# Extract the routed wires and time every corner on them
set rules $platform_dir/rcx_patterns.rules
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach scene $::corners {
    read_spef -corner $scene $spef
  }
}
extract_and_read $results_dir/9_eco_routed.spef
puts "fcu: [stage_summary "detailed route"]"

# Note each cell's master and place, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair the last misses on the extracted wires
# Setup is repaired to a 10 ps margin, because sign-off times one corner a session and picks the
# register that the port budgets count from at that corner alone. The lane inputs read up to
# 6 ps worse there than in this session with both corners.
set setup_margin 10
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Take surplus hold buffers off the paths near a setup miss
# Hold repair at the tree and at global route sized them on estimated wires. On a lane input they
# also delay the tile's long paths behind the pin, so a buffer goes wherever the hold slack
# through it, less its own delay, keeps the margin at every corner. Paths within 25 ps of a miss
# are searched, because sign-off's reference register for the port budgets can read several ps
# apart from this session's. One buffer goes from each path at a time, since the next one's
# slack is then smaller.
set hold_margin 3
proc hold_buffer_room {pin inst} {
  set room 1e9
  foreach scene $::corners {
    set path [lindex [find_timing_paths -path_delay min -through $pin -scene $scene] 0]
    if {$path eq ""} { return -1e9 }
    set arrivals [dict create]
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $inst/A] || ![dict exists $arrivals $inst/Y]} { return -1e9 }
    set delay [expr {[dict get $arrivals $inst/Y] - [dict get $arrivals $inst/A]}]
    set room [expr {min($room, [get_property $path slack] - $delay)}]
  }
  return $room
}
# Tile inputs that come straight from unit ports keep 15 ps more setup than this session needs.
# Flat timing of the unit with its eight tiles counts the port budgets from the mean arrival of
# all registers, which lay 14.5 ps after the mean of the unit's own registers at SS in the build
# of 4da0236, since the tiles' registers sit deeper in the tree. Their hold buffers are searched
# that much further, and their pads below need that much more room.
set flat_margin 15
proc into_tile {path} {
  regexp {^u_tile_[0-9]+/(lane_valid|lane_id|out_ready)} [get_full_name [get_property $path endpoint]]
}
set trimmed 0
set neighbours [dict create]
for {set round 0} {$round < 4} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin + 15 + $flat_margin}]] {
    if {[get_property $path slack] >= $setup_margin + 15 && ![into_tile $path]} { continue }
    set buffers {}
    foreach point [get_property $path points] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> inst]} { lappend buffers $inst }
    }
    if {[llength $buffers]} { lappend candidates $buffers }
  }
  set removed {}
  foreach buffers $candidates {
    foreach inst $buffers {
      if {$inst in $removed} { break }
      if {[hold_buffer_room $inst/Y $inst] < $hold_margin} { continue }
      foreach iterm [[$block findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} { continue }
        foreach other [$net getITerms] { dict set neighbours [[$other getInst] getName] 1 }
      }
      remove_buffers [get_cells $inst]
      lappend removed $inst
      break
    }
  }
  if {![llength $removed]} { break }
  incr trimmed [llength $removed]
}
puts "fcu: $trimmed hold buffers taken off paths near a setup miss"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Pad the tile inputs that come straight from unit ports to a 12 ps hold margin
# Sign-off's reference register at the fast corner reads these up to 8 ps worse than this
# session. An SLVT buffer costs less than 20 ps of setup at SS, so a pin takes one only with
# 22 ps to spare, and the flat margin on top.
set padded 0
foreach pin [get_pins {u_tile_*/lane_valid* u_tile_*/lane_id* u_tile_*/out_ready}] {
  for {set step 0} {$step < 2} {incr step} {
    if {[get_property $pin slack_min] >= 12 || [get_property $pin slack_max] < 22 + $flat_margin} { break }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $pin] -buffer_name hold_port -net_name hold_port
    incr padded
  }
}
puts "fcu: $padded hold buffers ahead of tile inputs from the unit's ports"

# Legalize with every cell that the repair left alone locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { continue }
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

# Take the wires off every net whose cells changed or moved, so the router draws them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && ![dict exists $neighbours $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fcu: [dict size $touched] nets to route again after the repair"
global_route -end_incremental

# Route the touched nets and extract again
detailed_route -output_drc $reports_dir/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $reports_dir/9_eco_drc.rpt]} {
  set drc [open $reports_dir/9_eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $drc
}
puts "fcu: the ECO route left $violations violations"
extract_and_read $results_dir/9_eco.spef

# Report timing on the extracted wires
set report $reports_dir/9_eco_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "fcu: [stage_summary "timing ECO"]"

write_db $results_dir/9_eco.odb
write_def $results_dir/9_eco.def
