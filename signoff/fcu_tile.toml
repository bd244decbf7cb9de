# Sign-off of one tile

include = "signoff/fcu_tile.limits.toml"
design = "designs/fcu_tile.json"
patience = 4

# Build folder of the layout, e.g. -D build=/var/cache/cero-fcu/NAME for a build of one's own
[vars]
build = "build"

[files]
synth = "$build/fcu_tile/1_synth.v"
def = "$build/fcu_tile/final.def"
gds = "$build/fcu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_tile.shift.sdc"]

# Tile port budgets, from the unit's budgets and the spine's link (see the constraints)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; functional mode holds scan_en and test_mode at 0"

# The tile holds no synchronizer, so its test_mode pin is read only by the unit
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers, which sit in the unit; the tile declares the pin so that every level has the same test port"
