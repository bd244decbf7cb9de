# Sign-off of the unit

include = "signoff/fcu.limits.toml"
design = "designs/fcu.json"
patience = 4

# Build folder and the tile views that the unit was laid out with; a run names others by
# -D build=FOLDER -D tile_views=FOLDER -D tile_gds=FILE
[vars]
build = "build"
tile_views = "build/fcu_tile/abstract"
tile_gds = "build/fcu_tile/final.gds"

[files]
synth = "$build/fcu/1_synth.v"
def = "$build/fcu/final.def"
gds = "$build/fcu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fcu_tile"
lef = "$tile_views/fcu_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/fcu_tile_SS.lib", typical = "$tile_views/fcu_tile_TT.lib", fast = "$tile_views/fcu_tile_FF.lib" }

# Ports that the specification's limits leave open: scan chain ends, and drivers and loads
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; functional mode holds scan_en and test_mode at 0"
