# Planted faults for the routed constraints check: the unit's functional constraints, then
# constraints that the check must fail. Each fault names the item that must report it.
source constraints/fcu.func.sdc

# Faults below: "inputs" (an input that reaches no timed check), "outputs" (an output with no
# timed path that is no false path's target alone), "data pins" (a register input with no check)
set_false_path -from [get_ports {lane_valid[0]}]
set_false_path -from [get_clocks clk] -to [get_ports {out_valid[0]}]
set_false_path -to [get_pins {u_reg_port.reg_rdata[0]$_DFF_P_/D}]

set_max_delay 500 -from [get_ports {reg_wdata[31]}] -to [get_ports {out_id[0]}]
