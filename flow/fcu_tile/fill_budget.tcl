# Tile fill budget

# Fill is standard-cell area over the core, taps left out. The specification's 66% is the fill
# of the scan netlist. Every later stage adds cells: port buffers, timing-driven placement and its
# repair about 11% of the scan netlist's area (14% allowed), and the clock tree, hold repair at
# both corners, repair on the global routes and the ECO about 14% more, 25% in all. On M2 to M5
# the tile routed clean in a few minutes at final fills of 61% and 67%, but a second placement
# at 67% still had 166 violations after six minutes of detailed routing. With the scan netlist
# at 62% or more, the global route ran out of M4 tracks, which carry the long east-west wires.
set tile_specified_fill 0.66
set tile_routed_fill 0.64
set tile_place_growth 0.14
set tile_route_growth 0.25

# Fill of the scan netlist that leaves room for the cells still to come
set tile_scan_fill [expr {$tile_routed_fill / (1 + $tile_route_growth)}]
