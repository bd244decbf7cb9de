# Tile database whose clock reaches no register

source [file dirname [info script]]/../../flow/fcu_tile/setup.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Take every scan flop's clock pin off its net
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    incr count
  }
}
puts "faults: clock pins of $count scan flops cut"

write_db $::env(FAULT_DB)
