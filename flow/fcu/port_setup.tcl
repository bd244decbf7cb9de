# Unit setup slack at the tile inputs from unit ports, at SS alone

source [file dirname [info script]]/setup.tcl
read_db $results_dir/9_eco.odb

# Read the constraints on the extracted wires
# They pick the register that the port budgets count from by its clock arrival, as sign-off does
# on its own extraction.
read_spef $results_dir/9_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the setup slack of each tile input that a unit port drives
# The hold stage loads the fast corner alone, so it takes the setup room of its pads from here.
set output [open $reports_dir/9_port_setup.txt w]
set count 0
foreach pin [get_pins {u_tile_*/lane_valid* u_tile_*/lane_id* u_tile_*/out_ready}] {
  puts $output [format "%s %.2f" [get_full_name $pin] [get_property $pin slack_max]]
  incr count
}
close $output
puts [format "fcu: setup slack of %d tile inputs at %s, least %.1f ps" $count $corner \
  [tcl::mathfunc::min {*}[lmap pin [get_pins {u_tile_*/lane_valid* u_tile_*/lane_id* u_tile_*/out_ready}] \
    { get_property $pin slack_max }]]]
