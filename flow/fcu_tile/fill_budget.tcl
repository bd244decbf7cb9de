# Tile fill budget

# Fill is standard-cell area over the core, taps left out. The specification's 66% is the fill
# of the scan netlist. Every later stage adds cells: timing-driven placement and its repair about
# 9% of the scan netlist's area (12% allowed), and the clock tree, hold repair at both corners,
# repair on the global routes and the ECO about 14% more, 23% in all. On M2 to M5 the tile routed
# clean at a final fill of 67%. With the scan netlist at 62% or more, its global route ran out
# of M4 tracks, which carry the tile's long east-west wires.
set tile_specified_fill 0.66
set tile_routed_fill 0.67
set tile_place_growth 0.12
set tile_route_growth 0.23

# Fill of the scan netlist that leaves room for the cells still to come
set tile_scan_fill [expr {$tile_routed_fill / (1 + $tile_route_growth)}]
