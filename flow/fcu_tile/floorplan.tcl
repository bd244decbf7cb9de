# Tile floorplan

source [file dirname [info script]]/setup.tcl

read_verilog $results_dir/1_synth.v
link_design fcu_tile
read_sdc $::env(SDC_FILE)

# Outline
# The first synthesis of the tile gave 46,100 cells, 7,250 um2 with scan flops, against the
# plan's 29,000. This outline keeps the plan's height, so that the outer tiles' link to the
# spine stays short, and widens the tile until the scan netlist fills 64% of the core, which
# placement repair brings to about 66%. The height is a whole number of 2.16 um (eight rows)
# and the width of 0.432 um, so rows, sites and the M4 to M7 tracks line up at every copy.
set width 268.704
set height 43.2
set margin 0.54
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Tap and end cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Clock pin at the middle of the south edge, where the unit's trunk arrives
# The grid has a strap every 2.16 um from 1.08 um on, so the pin goes on M5 at the multiple of
# 2.16 um nearest the middle, halfway between two straps.
set clock_x [expr {round($width / 2 / 2.16) * 2.16}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

# Other pins by side
# South pins go on M3, which carries no supply strap, and west and east pins on M4.
source [file dirname [info script]]/pins.tcl
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

# Report the outline and fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
