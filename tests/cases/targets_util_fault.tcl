# Tile with a fifth of its cells removed

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Remove every fifth logic cell, which takes the fill from about 66% to about 53%
set count 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} { continue }
  if {[incr count] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_db $::env(FAULT_DB)
puts "faults: removed $removed of $count cells"
