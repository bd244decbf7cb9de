# Unit floorplan

source [file dirname [info script]]/setup.tcl

read_verilog $results_dir/1_synth.v
link_design fcu
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Take the tile and SRAM sizes from their abstracts
set tile_master [[ord::get_db] findMaster fcu_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# Stack figures shared with the tile's outline, and the spine's own
source [file dirname [info script]]/../common/unit_stack.tcl
source [file dirname [info script]]/spine.tcl

# Size the outline around the tile stack
set edge_margin $unit_edge_margin
set tile_channel $unit_tile_channel
set stack_height [expr {4 * $tile_height + 3 * $tile_channel}]
lassign [unit_outline $tile_width $tile_height] die_width die_height
set spine_bottom $stack_height
set spine_top [expr {$die_height - $edge_margin - $stack_height}]
puts [format "fcu: outline %.3f x %.3f um, aspect 1:%.3f, tile %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $tile_width $tile_height]

# Check that the SRAM columns fit the spine that the tile outline was sized for
set pair_width [expr {2 * $sram_width + $spine_channel}]
set block_width [expr {4 * $pair_width + 3 * $back_gap}]
set block_height [expr {4 * $sram_height}]
set spine_height [expr {$spine_top - $spine_bottom}]
set spine_gap [expr {($spine_height - $block_height) / 2}]
if {$block_width > $die_width - 2 * $edge_margin || $spine_gap < $unit_spine_gap} {
  error [format "fcu: SRAM columns take %.3f x %.3f um, the spine is %.3f x %.3f um" \
    $block_width $block_height $die_width $spine_height]
}
puts [format "fcu: spine %.3f um high, SRAM columns %.3f x %.3f um with %.3f um of rows above and below" \
  $spine_height $block_width $block_height $spine_gap]

# Stop the core 0.54 um short of the east edge
# The grid's M5 straps follow the core, and at this width the last VSS strap would stand 0.09 um
# from the east edge, where the via stacks from the cell rails left M4 pads against every
# output pin (1,675 spacing faults in the first detailed route).
set east_keepout 0.54
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 [expr {$die_width - $east_keepout}] $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Shift a macro so that its pins sit on the routing tracks
# A block with pins on layers of different pitch (the tile's M3 pins and M5 clock pin) needs a
# shift that serves every layer at once, so the shift is searched over their common period.
proc gcd {a b} { return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}] }
proc best_shift {residues} {
  set period 1
  dict for {pitch offsets} $residues {
    set period [expr {$period * $pitch / [gcd $period $pitch]}]
  }
  set best 0
  set best_off -1
  for {set shift 0} {$shift < $period} {incr shift} {
    set off 0
    dict for {pitch offsets} $residues {
      foreach offset $offsets {
        if {($offset + $shift) % $pitch != 0} { incr off }
      }
    }
    if {$best_off < 0 || $off < $best_off} {
      set best $shift
      set best_off $off
    }
    if {$off == 0} { break }
  }
  return $best
}
proc align_to_tracks {inst} {
  set block [ord::get_db_block]
  set across [dict create]
  set along [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        set bbox [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lassign [$grid getGridPatternY 0] origin count pitch
          set center [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
          dict lappend along $pitch [expr {($center - $origin) % $pitch}]
        } else {
          lassign [$grid getGridPatternX 0] origin count pitch
          set center [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
          dict lappend across $pitch [expr {($center - $origin) % $pitch}]
        }
      }
    }
  }
  foreach key [dict keys $across] { dict set across $key [lsort -unique [dict get $across $key]] }
  foreach key [dict keys $along] { dict set along $key [lsort -unique [dict get $along $key]] }
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + [best_shift $across]}] \
    [expr {[lindex $location 1] + [best_shift $along]}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  align_to_tracks $inst
  $inst setPlacementStatus FIRM
}

# Place tiles 0 to 3 down from the north edge and 4 to 7 up from the south edge
set tile_x $edge_margin
set tile_pitch [expr {$tile_height + $tile_channel}]
set tile_top [expr {$die_height - $edge_margin}]
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile_$t]
  if {$inst eq "NULL"} { error "fcu: no instance u_tile_$t" }
  if {$t < 4} {
    set y [expr {$tile_top - $tile_height - $t * $tile_pitch}]
    place_fixed $inst $tile_x $y R0
  } else {
    set y [expr {$stack_height - $tile_height - ($t - 4) * $tile_pitch}]
    place_fixed $inst $tile_x $y MX
  }
}

# Read each SRAM's bank group and place in the group from its instance name
proc group_and_way {name} {
  if {![regexp {u_group_([0-9]+)\.gen_bank\\?\[([0-9]+)\\?\]} $name -> group way]} {
    error "fcu: no bank group in $name"
  }
  return [list $group $way]
}

# Place one column a bank group, pins toward the channel of its pair
# The SRAM has its pins on its west edge. The left column of a pair is mirrored (MY) so that its
# pins face east across the channel, and the right column stays R0. Neither is turned by 90
# degrees, because the kit fixes the direction of fins and gates over the die.
# Start the columns on a multiple of 0.144 um, the period of the M3 and M5 tracks, where the
# SRAMs' M4 pins have access from both.
set block_left [expr {floor(($die_width - $block_width) / 2 / 0.144) * 0.144}]
set block_bottom [expr {$spine_bottom + $spine_gap}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} { continue }
  lassign [group_and_way [$inst getName]] group way
  set pair [expr {$group / 2}]
  set pair_left [expr {$block_left + $pair * ($pair_width + $back_gap)}]
  set y [expr {$block_bottom + (3 - $way) * $sram_height}]
  if {$group % 2 == 0} {
    place_fixed $inst $pair_left $y MY
  } else {
    place_fixed $inst [expr {$pair_left + $sram_width + $spine_channel}] $y R0
  }
  incr placed
}
if {$placed != 32} { error "fcu: found $placed SRAMs, expected 32" }

# Keep rows clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2

# Put each tile's lanes on the west edge and outputs on the east edge, level with it
for {set t 0} {$t < 8} {incr t} {
  set bbox [[$block findInst u_tile_$t] getBBox]
  set low [expr {[um [$bbox yMin]] + 0.5}]
  set high [expr {[um [$bbox yMax]] - 0.5}]
  set lanes [list "lane_ready\[$t\]"]
  set outputs [list "out_ready\[$t\]"]
  for {set k [expr {8 * $t}]} {$k < 8 * $t + 8} {incr k} {
    lappend lanes "lane_valid\[$k\]"
    lappend outputs "out_valid\[$k\]"
  }
  for {set k [expr {256 * $t}]} {$k < 256 * $t + 256} {incr k} {
    lappend lanes "lane_id\[$k\]"
    lappend outputs "out_id\[$k\]"
  }
  for {set k [expr {32 * $t}]} {$k < 32 * $t + 32} {incr k} {
    lappend outputs "out_offset\[$k\]"
  }
  set_io_pin_constraint -pin_names $lanes -region left:$low-$high
  set_io_pin_constraint -pin_names $outputs -region right:$low-$high
}

# Put the register port and test pins on the north edge
set north {}
foreach port [get_ports {reg_* scan_* test_mode}] {
  lappend north [get_full_name $port]
}
set_io_pin_constraint -pin_names $north -region top:*

# Keep north pins clear of the grid
# They go on M3, away from the M5 straps (a VDD and VSS pair every 2.16 um from 0.5 um), because
# the via stacks of each strap leave M3 patches at the edge.
set strap_exclusions {}
for {set x 0.5} {$x < $die_width} {set x [expr {$x + 2.16}]} {
  foreach strap [list $x [expr {$x + 1.08}]] {
    lappend strap_exclusions -exclude [format "top:%.3f-%.3f" [expr {max(0.0, $strap - 0.15)}] \
      [expr {min($die_width, $strap + 0.27)}]]
  }
}

# Bring clk and rst_n in on the west edge at the spine's centre
set spine_center [expr {($spine_bottom + $spine_top) / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_center] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$spine_center - 2.0}]] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks {*}$strap_exclusions

# Report the outline and macro positions
puts [format "fcu: spine from y %.3f to %.3f, SRAM columns from x %.3f to %.3f" $spine_bottom $spine_top \
  $block_left [expr {$block_left + $block_width}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set bbox [$inst getBBox]
  puts [format "fcu: %-40s %-18s %6s  %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
