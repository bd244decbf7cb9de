# Planted limits for the routed constraints check: a core clock limit tighter than the constraints'
# period ("clock clk"), and one of the unread inputs left off the allowed list ("unread inputs")
set ::limit_clocks [list [list {clk} 700.0 22.0 10.0] [list {reg_clk} 5000.0 22.0 10.0]]
set ::limit_unread [list {reg_wdata[18]} {reg_wdata[19]} {reg_wdata[20]} {reg_wdata[21]} {reg_wdata[22]} {reg_wdata[23]} {reg_wdata[24]} {reg_wdata[25]} {reg_wdata[26]} {reg_wdata[27]} {reg_wdata[28]} {reg_wdata[29]} {reg_wdata[30]}]
