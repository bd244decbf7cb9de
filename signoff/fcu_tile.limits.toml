# fcu_tile: the specification's limits for one tile of Cero-FCU

kind = "block"
kit = "asap7"
cells = 58000                  # twice the planned 29,000 cells of one tile

[limits]
ir_drop_pct = 0.4              # the tile's share of 3% at 1.25 times worst-case power: 0.5% / 1.25

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407             # core clock, 1.35 GHz
uncertainty_ns = [0.010, 0.022]

# Outline at the specification's 66% tile utilization, from the scan netlist of the RTL frozen
# at 9ad60e5 (165.1 by 58.3 um); it follows the RTL when a later freeze changes the tile's area
[[goal]]
figure = "die_area_um2"
max = 9626
