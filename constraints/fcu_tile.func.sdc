# fcu_tile functional mode

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins
# Hold shift enable low, because functional mode never shifts and every clock gate then follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, as in every functional use of the unit.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The timing views are written without drivers, because a driver's delay would count into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane port, west edge
# Unit budget of 300 ps plus 40 ps for the unit's port buffer and its wire to the tile pin, and
# 30 ps for the variation between the unit's clock paths to the tile and to its own registers.
set_input_delay {*}$outside -max 370 [get_ports {lane_valid* lane_id*}]
set_input_delay {*}$outside -min 0 [get_ports {lane_valid* lane_id*}]
set_output_delay {*}$outside -max 370 [get_ports lane_ready]
set_output_delay {*}$outside -min 0 [get_ports lane_ready]

# Compacted output port, east edge
# Unit budget of 330 ps plus 40 ps for the unit's port buffer and its wire, and 30 ps for the
# variation between the unit's clock paths.
set_output_delay {*}$outside -max 400 [get_ports {out_valid* out_id* out_offset*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid* out_id* out_offset*}]
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Visited port, south edge
# The spine takes 400 ps: the repeated link from the outermost tile (about 300 um) into the
# spine's link register, and the credit and response registers' launch back.
set_output_delay {*}$outside -max 400 [get_ports {req_valid* req_bank* req_row* req_bit*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid* req_bank* req_row* req_bit*}]
set_input_delay {*}$outside -max 400 [get_ports {credit_return* rsp_valid* rsp_new*}]
set_input_delay {*}$outside -min 0 [get_ports {credit_return* rsp_valid* rsp_new*}]

# Control port, south edge
# Sequencer, configuration and reset registers sit in the spine, so they take the same 400 ps.
set_input_delay {*}$outside -max 400 [get_ports {rst_n cfg_* lane_stop tile_clear}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_* lane_stop tile_clear}]
set_output_delay {*}$outside -max 400 [get_ports {tile_idle count_*}]
set_output_delay {*}$outside -min 0 [get_ports {tile_idle count_*}]

# Scan chains
# The chain ends are routed from the unit's north edge, so they get most of the period.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
