# Unit stacking figures

# Margins, channels and spine
# The spine holds four facing pairs of SRAM rows, 2 x 8.36 + 20 + 1.08 um a pair, less the
# last back gap.
set unit_edge_margin 5.0
set unit_tile_channel 5.0
set unit_spine_gap 5.0
set unit_spine_height 150.12
set unit_aspect 3.0

# Height and width that the unit adds to eight tiles
# Three channels in each stack of four tiles, a gap on each side of the spine, and the north
# margin. Tile 7 sits on the south edge, and the west and east margins hold the port buffers.
set unit_fixed_height [expr {6 * $unit_tile_channel + 2 * $unit_spine_gap + $unit_spine_height + $unit_edge_margin}]
set unit_fixed_width [expr {2 * $unit_edge_margin}]

# Unit outline around a tile, snapped to 2.16 um of height and 0.432 um of width
proc unit_outline {tile_width tile_height} {
  set height [expr {ceil((8 * $tile_height + $::unit_fixed_height) / 2.16 - 1e-6) * 2.16}]
  set width [expr {ceil(($tile_width + $::unit_fixed_width) / 0.432 - 1e-6) * 0.432}]
  return [list $width $height]
}
