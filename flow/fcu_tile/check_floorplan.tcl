# Tile floorplan and scan check

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/floorplan_checks.tcl
source [file dirname [info script]]/../common/unit_stack.tcl
read_db $::env(PLACED_DB)
puts "check: fcu_tile from $::env(PLACED_DB)"

set block [ord::get_db_block]
set die [$block getDieArea]
set width [check_um [$die dx]]
set height [check_um [$die dy]]

# Check the placed fill against the fill budget
# The outline holds the scan netlist at the budget's fill, and placement adds its repair on top,
# so the placed fill lies between the two. One point below allows for the outline's snap to the
# row and site grid.
source [file dirname [info script]]/fill_budget.tcl
set scan_percent [expr {100 * $tile_scan_fill}]
check_utilization [format %.1f [expr {$scan_percent - 1}]] [format %.1f [expr {$scan_percent * (1 + $tile_place_growth)}]]

# Check the outline against the unit's aspect and the row and site grid
lassign [unit_outline $width $height] unit_width unit_height
set aspect [expr {$unit_height / $unit_width}]
check_result "unit aspect" [expr {$aspect >= 2.85 && $aspect <= 3.15}] \
  [format "tile %.3f x %.3f um gives a unit of %.3f x %.3f um, 1:%.2f (1:2.85 to 1:3.15)" \
  $width $height $unit_width $unit_height $aspect]
set off_grid [expr {abs($height / 2.16 - round($height / 2.16)) > 1e-6 || abs($width / 0.432 - round($width / 0.432)) > 1e-6}]
check_result "outline grid" [expr {!$off_grid}] "height in steps of 2.16 um, width in steps of 0.432 um"

# Check pin sides
set west {lane_valid* lane_id* lane_ready}
set east {out_valid* out_id* out_offset* out_ready}
set south {req_* credit_return* rsp_* cfg_* lane_stop tile_clear tile_idle count_* clk rst_n scan_en \
  test_mode scan_in* scan_out*}
check_pin_side "lane pins" west $west
check_pin_side "output pins" east $east
check_pin_side "visited, control and scan pins" south $south
check_pins_covered [concat $west $east $south]
check_pin_position clk south [expr {$width / 2}] 2.16

# Check scan
check_full_scan {SDF*} {DFF* DHL* DLL* ASYNC_DFF*}
check_scan_chains 4

# Check routing layers against the specification's top layer
set limits [open [file dirname [info script]]/../../signoff/fcu_tile.limits.toml]
set top_layer ""
regexp -line {^top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
if {$top_layer eq ""} {
  check_result "routing layers" 0 "no top_layer in the limits"
} else {
  check_routing_layers $top_layer $top_layer
}

check_finish
