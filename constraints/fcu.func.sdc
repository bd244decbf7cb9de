# fcu functional mode

# Clocks
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Test pins
# Hold shift enable low, because functional mode never shifts and every clock gate then follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the visited banks by 10%, because their Liberty is a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# The timing views are written without drivers, because a driver's delay would count into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Lane port, west edge
set_input_delay {*}$core -max 300 [get_ports {lane_valid* lane_id*}]
set_input_delay {*}$core -min 0 [get_ports {lane_valid* lane_id*}]
set_output_delay {*}$core -max 300 [get_ports lane_ready*]
set_output_delay {*}$core -min 0 [get_ports lane_ready*]

# Compacted output port, east edge
set_output_delay {*}$core -max 330 [get_ports {out_valid* out_id* out_offset*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid* out_id* out_offset*}]
set_input_delay {*}$core -max 330 [get_ports out_ready*]
set_input_delay {*}$core -min 0 [get_ports out_ready*]

# Register port, north edge
set_input_delay {*}$register_side -max 2500 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_side -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chains, north edge
# The chain ends carry nothing in functional mode. The chip holds scan_in still there, so 10 ps
# outside leaves nearly the whole period for the route of about 600 um to the outer tiles.
# Chain 39 runs through the register port's flops, so its ends belong to reg_clk, as in shift mode.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 10 [get_ports $core_chain_in]
set_input_delay {*}$core -min 0 [get_ports $core_chain_in]
set_output_delay {*}$core -max 300 [get_ports $core_chain_out]
set_output_delay {*}$core -min 0 [get_ports $core_chain_out]
set_input_delay {*}$register_side -max 10 [get_ports {scan_in[39]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_side -max 300 [get_ports {scan_out[39]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[39]}]
# Exclude scan_out from functional timing. The tester reads it only in shift mode, which the
# shift constraints time at 10 ns, and the route from the outer tiles cannot also meet one core
# period. The interface gives the port no meaning while scan_en is 0.
set_false_path -to [get_ports scan_out*]

# Resets
# Bound both resets to one core period, because each enters through a synchronizer on its own clock.
# The synchronizers take any arrival, so the hold check is dropped.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossing
# The request, command and write data go from the pins straight into the core's synchronizer
# and capture registers, and the host holds them while the request is up. Bound them to their
# 2.5 ns pin budget plus one core period, so that the held words settle before the synchronized
# request samples them. The hold check is dropped, because the clocks have no phase.
set_max_delay 3240.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and the read data come back from core registers that hold while the
# acknowledge passes its synchronizer. Bound them to one core period for the same reason.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
