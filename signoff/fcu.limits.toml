# fcu: the specification's limits for the Cero-FCU unit

kind = "block"
kit = "asap7"
cells = 76000                  # twice the planned 38,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the unit's share of 3% at 1.25 times worst-case power: 2.5% / 1.25

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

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

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                # register port, 200 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.022]

# Lane interface: the expansion lanes abut the unit
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Compacted outputs: the queue writer sits across a channel
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Register port: half of the reg_clk period
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_pct = [0.0, 50.0]

# Full rate on a stream that the tiles cull by two thirds
[[goal]]
figure = "bench_culled_ids_per_cycle"
min = 63.5

# Lane in to compacted out, without bank contention
[[goal]]
figure = "bench_latency_cycles"
max = 18
