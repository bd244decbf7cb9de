# Tile database with floorplan and scan faults

source [file dirname [info script]]/../../flow/fcu_tile/setup.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Move a lane pin from the west edge to the south edge
puts "faults: lane_id\[0\] moved to the south edge"
place_pin -pin_name {lane_id[0]} -layer M3 -location {50.0 0.0} -force_to_die_boundary

# Cut a chain by taking the scan input off one flop
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 1000} {
    puts "faults: scan input of [$inst getName] cut"
    [$inst findITerm SI] disconnect
    break
  }
}

# Let signals use M7
puts "faults: signal routing up to M7"
$block setMaxRoutingLayer 7

write_db $::env(FAULT_DB)
