# Tile with most cells turned to SLVT

read_db $::env(COUNT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Turn two of every three RVT and LVT cells into their SLVT twins
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} { continue }
  if {[incr count] % 3 == 0} { continue }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
write_db $::env(FAULT_DB)
puts "faults: $swapped of $count RVT and LVT cells turned to SLVT"
