# Tile fill budget

# Fill is standard-cell area over the core, taps left out. The outline holds the scan netlist at
# the specification's 66%. Placement then adds port buffers and its repair (about 14% of the
# scan netlist's area allowed), and the clock tree, hold repair and routing repair add more.
set tile_specified_fill 0.66
set tile_scan_fill $tile_specified_fill
set tile_place_growth 0.14
