# Sign-off of the unit

include = ["signoff/fcu.limits.toml", "signoff/fcu.bumps.toml"]
design = "designs/fcu.json"
# Twice every time-out of the command. At 8 jobs the longest tool calls of the unit's run at
# 919ec72 took 21 minutes for a gate-level run (plain limit 20), 14 for a mutant's proof (15),
# 25 for a drc window (90) and 30 for a timing session (60). The timing audit behind clocks, sdc,
# constrained and exceptions needs 7 to 9 hours in the command's timer and times out at 2 hours;
# signoff/pending lists those four checks with the cause, and `make routed-constraints` stands in.
patience = 2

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

# The SRAM's typical view as the kit ships it, with its power tables and leakage at zero, written
# by the build (flow/targets/sram_power_lib.tcl); timing is unchanged. The specification counts
# 2.0 mW for each SRAM, which [power] adds, so the kit's own estimate of about 7.4 mW is left out.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { typical = "$build/targets/power/fakeregfile_128x64_no_power.lib" }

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

# Write data above the widest register field
[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is HASH_SEED, bits 17:0; the interface leaves bits 31:18 of every register unused, so writes to them have no effect and they read 0"

# Register port, request side
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_port.u_request_sync.stage1"]
reason = "the host holds reg_req as a four-phase level until reg_ack; two flops on clk in u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_write_data"]
reason = "the host holds the command, address and write data stable while reg_req is up; clk captures them once, enabled by the synchronized request (u_request_sync) two edges after it rises"

# Register port, acknowledge side
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_flag", "u_reg_port.ack_out"]
reason = "ack_flag is a clk level that stays up until the acknowledge returns, brought into reg_clk by u_ack_sync; ack_out is a reg_clk level brought back into clk by u_ack_return_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read_hold is loaded with the access and then holds until the handshake ends; reg_rdata takes it only while the synchronized acknowledge (u_ack_sync) is up, at least two reg_clk edges after read_hold settled"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_in_reg_sync.stage1"]
reason = "the core reset is asserted asynchronously and released through two-flop synchronizers, on clk in u_core_sync and on reg_clk in u_core_in_reg_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.core_rst_n_center"]
reason = "rst_n reaches core_rst_n_center only through the test_mode branch of the reset select, which bypasses u_core_sync for scan; functional mode holds test_mode at 0 and the register then takes the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_reg_sync.stage1", "u_reset.u_handshake_sync.stage1"]
reason = "the register-port reset is released through two-flop synchronizers, on reg_clk in u_reg_sync and on clk in u_handshake_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n_after_ack"]
to = ["u_reset.u_file_sync.stage1"]
reason = "the core reset as reg_clk saw it passes one reg_clk register after the edge at which it stops reg_ack from rising and is brought back into clk by the two-flop u_file_sync, so the register file is reset only after reg_ack can no longer rise and every earlier rise has come back to clk"

# IR drop at the bumps, each SRAM counted at the specification's figure and each tile at the
# power of its own whole run
[power]
macro_mw.fakeregfile_128x64 = 2.0
