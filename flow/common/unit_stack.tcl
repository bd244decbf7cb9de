# Unit stacking figures

# Margins, channels and spine
# The spine holds four facing pairs of SRAM columns, each column four SRAMs of 8.36 by 33.6 um,
# and each pair faces a channel that holds its two groups' queues and bank controllers. The
# spine's own logic (about 14,800 um2 synthesized, about 18,000 um2 once placed and repaired)
# needs about 27,700 um2 of rows at 65% fill: the four 27 um channels give about 14,500 um2 and
# rows of 36.72 um above and below the columns give the rest, next to the tiles' link registers.
set unit_edge_margin 5.0
set unit_tile_channel 5.0
set unit_spine_gap 5.0
set unit_sram_width 8.36
set unit_sram_height 33.6
# The channel is 27.056 um, not 27, so that each pair spans 43.776 um, a whole multiple of 0.144 um
# (the common period of the M3 and M5 tracks). Every column's pins then meet the vertical tracks
# at the same offset; at 27 um one column in four had no pin access and left 1,051 violations.
set unit_spine_channel 27.056
set unit_spine_rows 36.72
set unit_spine_width [expr {4 * (2 * $unit_sram_width + $unit_spine_channel)}]
set unit_spine_height [expr {4 * $unit_sram_height + 2 * $unit_spine_rows}]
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
