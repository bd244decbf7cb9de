# fcu scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Test pins
# Hold shift enable high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so both resets bypass their synchronizers while the chains shift.
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains, north edge
# Chains 0 to 38 shift on clk and chain 39 on reg_clk, so each end is timed against its own clock.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_chain_in]
set_input_delay {*}$core -min 0 [get_ports $core_chain_in]
set_output_delay {*}$core -max 4000 [get_ports $core_chain_out]
set_output_delay {*}$core -min 0 [get_ports $core_chain_out]
set_input_delay {*}$register_side -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_side -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[39]}]

# Functional ports
# The other ports hold still during a shift and get the same 4 ns as the chain ends.
set_input_delay {*}$core -max 4000 [get_ports {lane_valid* lane_id* out_ready*}]
set_input_delay {*}$core -min 0 [get_ports {lane_valid* lane_id* out_ready*}]
set_output_delay {*}$core -max 4000 [get_ports {lane_ready* out_valid* out_id* out_offset*}]
set_output_delay {*}$core -min 0 [get_ports {lane_ready* out_valid* out_id* out_offset*}]
set_input_delay {*}$register_side -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_side -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata*}]

# Resets
# Bound both resets to one shift period. In test mode they bypass the synchronizers and reach
# the registers directly, and the tester holds them still while the chains shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossing
# Every chain holds registers of one clock alone (chains 0 to 38 on clk, 39 on reg_clk, as the
# floorplan check confirms), so no shift path crosses between the clocks. The paths that do cross
# are functional ones into data pins, which scan_en holds unused while the chains shift. They keep
# their functional bound and drop hold, as in functional mode. The bound into the core counts the
# pins' 4 ns budget, as the inputs reach the core from the pins.
set_max_delay 14000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
