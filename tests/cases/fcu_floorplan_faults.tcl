# Unit database with floorplan and scan faults

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn one SRAM by 90 degrees, which the kit forbids
set sram [$block findInst {u_group_3.gen_bank\[1\].u_bank.u_ram.u_ram}]
puts "faults: [$sram getName] turned to R90"
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM

# Move tile 1 down by 6 um, which widens its north channel to 11 um and closes its south one
set tile [$block findInst u_tile_1]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y - 6 * $dbu}]
$tile setPlacementStatus FIRM
puts "faults: u_tile_1 moved 6 um south"

# Move a register port pin from the north edge to the west edge
puts "faults: reg_req moved to the west edge"
place_pin -pin_name reg_req -layer M4 -location {0.0 600.0} -force_to_die_boundary

# Feed the tile 5 chain 2 from chain 3's input, so chain 22 splits and chain 23 stops
set tile [$block findInst u_tile_5]
set input [$tile findITerm "scan_in\[2\]"]
set other [[$tile findITerm "scan_in\[3\]"] getNet]
$input disconnect
$input connect $other
puts "faults: u_tile_5 scan_in\[2\] fed from scan_in\[3\]"

# Load on a chain net that leads to the next scan input, through buffers
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [chain_load [[$inst findITerm Y] getNet]] ne ""} {
      return $iterm
    }
  }
  return ""
}

# Move the first stage of a synchronizer to the end of chain 32
foreach inst [$block getInsts] {
  if {[string match *u_core_sync.stage1* [$inst getName]]} { set stage $inst }
}
set before [[$stage findITerm SI] getNet]
set after [[$stage findITerm QN] getNet]
set next [chain_load $after]
$next disconnect
$next connect $before

# Hang it between the last flop of chain 32 and the port's buffers
set net [[$block findBTerm "scan_out\[32\]"] getNet]
while {1} {
  set driver [$net getFirstOutput]
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} { break }
  set load $input
  set net [$input getNet]
}
$load disconnect
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect $net
$load connect $after
puts "faults: [$stage getName] moved to the end of chain 32"

# Move the second flop of the register clock's chain 39 behind the first flop of chain 33
proc chain_flop {net} {
  while {1} {
    set load [chain_load $net]
    if {$load eq ""} { return "" }
    if {[[$load getMTerm] getName] eq "SI"} { return [$load getInst] }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}
set first [chain_flop [[$block findBTerm "scan_in\[39\]"] getNet]]
set before [[$first findITerm QN] getNet]
set moved [chain_flop $before]
set after [[$moved findITerm QN] getNet]
set next [chain_load $after]
$next disconnect
$next connect $before
set host [[[chain_flop [[$block findBTerm "scan_in\[33\]"] getNet]] findITerm QN] getNet]
set load [chain_load $host]
$load disconnect
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $host
$load connect $after
puts "faults: [$moved getName] moved from chain 39 into chain 33"

# Add a flop without scan
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] plain_flop
puts "faults: plain_flop added without scan"

# Let signals use M8
puts "faults: signal routing up to M8"
$block setMaxRoutingLayer 8

write_db $::env(FAULT_DB)
