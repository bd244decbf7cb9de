# Tile floorplan

source [file dirname [info script]]/setup.tcl

read_verilog $results_dir/1_synth.v
link_design fcu_tile
read_sdc $::env(SDC_FILE)

# Outline from the scan netlist's area
# The tile is sized so that the netlist, with every flop counted at the area of its scan twin,
# fills the specification's 66% of the core, and so that the unit it builds is about 1:3. The
# unit stacks eight tiles with three channels in each half, a gap on each side of the spine and
# a north margin, and adds the west and east margins (figures in unit_stack.tcl). For a tile of
# w by h um:
#   unit height = 8h + fixed height
#   unit width  = w + fixed width
# and an aspect of 3 gives h as a function of w. With the core 0.54 um inside the die on each
# side, (w - 1.08)(h - 1.08) is the core area, which is solved for h as a quadratic. The tile is
# never narrower than the spine's SRAM columns and channels, which span the same width, so a
# smaller tile keeps that width and takes its height from the area.
# The height is then taken as a whole number of 2.16 um (eight rows), and the width is the least
# multiple of 0.432 um that holds the fill at that height, so rows, sites and the M4 to M7 tracks
# line up at every copy.
source [file dirname [info script]]/fill_budget.tcl
source [file dirname [info script]]/../common/unit_stack.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge size flavor]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  }
  set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization $tile_scan_fill
set margin 0.54
set core_area [expr {$scan_area / $utilization}]
set slope [expr {8.0 / $unit_aspect}]
set offset [expr {($unit_aspect * $unit_fixed_width - $unit_fixed_height) / $unit_aspect}]
set b [expr {-$offset - 2 * $margin - 2 * $margin * $slope}]
set c [expr {($offset + 2 * $margin) * 2 * $margin - $core_area}]
set ideal_height [expr {(-$b + sqrt($b * $b - 4 * $slope * $c)) / (2 * $slope)}]
set ideal_width [expr {$slope * $ideal_height - $offset}]
puts [format "fcu_tile: scan netlist %.1f um2, core %.1f um2 at %.1f%%, outline for a 1:3 unit %.2f x %.2f um" \
  $scan_area $core_area [expr {100 * $utilization}] $ideal_width $ideal_height]
if {$ideal_width < $unit_spine_width} {
  set ideal_width $unit_spine_width
  set ideal_height [expr {$core_area / ($ideal_width - 2 * $margin) + 2 * $margin}]
  puts [format "fcu_tile: the spine takes %.2f um, so the tile is %.2f x %.2f um" \
    $unit_spine_width $ideal_width $ideal_height]
}

# Snap to the row and site grid
# Of the row counts on either side, the one that keeps the width at or above the spine's and
# the unit nearest 1:3 is taken.
set best ""
foreach rows [list [expr {floor($ideal_height / 2.16)}] [expr {ceil($ideal_height / 2.16)}]] {
  set candidate_height [expr {$rows * 2.16}]
  set candidate_width [expr {ceil(($core_area / ($candidate_height - 2 * $margin) + 2 * $margin) / 0.432 - 1e-6) * 0.432}]
  if {$candidate_width < $unit_spine_width - 1e-6} { continue }
  lassign [unit_outline $candidate_width $candidate_height] unit_width unit_height
  set aspect [expr {$unit_height / $unit_width}]
  if {$best eq "" || abs($aspect - $unit_aspect) < abs([lindex $best 2] - $unit_aspect)} {
    set best [list $candidate_width $candidate_height $aspect $unit_width $unit_height]
  }
}
lassign $best width height aspect unit_width unit_height
puts [format "fcu_tile: outline %.3f x %.3f um, unit %.3f x %.3f um, aspect 1:%.2f" \
  $width $height $unit_width $unit_height $aspect]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Tap and end cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Clock pin at the middle of the south edge, where the unit's trunk arrives
# The grid's M5 straps sit at 1.08, 1.62, 3.24 and 3.78 um from the west die edge and every
# 4.32 um on, so the pin goes on M5 at the multiple of 2.16 um nearest the middle, 0.54 um or more
# from any strap.
set clock_x [expr {round($width / 2 / 2.16) * 2.16}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

# Other pins by side
# South pins go on M3, which carries no supply strap, and west and east pins on M4.
source [file dirname [info script]]/pins.tcl
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

# Report the outline and fill
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "fcu_tile: outline %.3f x %.3f um, core %.1f um2, cells %.1f um2, utilization %.1f%%" \
  $width $height $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
