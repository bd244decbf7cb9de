# Unit fill and final database

source [file dirname [info script]]/setup.tcl
read_db $results_dir/9_hold.odb

set block [ord::get_db_block]

# Fill the gaps in the rows with decap and filler cells of every threshold flavour
# A gap takes the flavour of its neighbours' implant, so each flavour needs its own fill.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Stop on any net that the router left open
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
puts "fcu: [llength $open] signal nets without wires [lrange $open 0 4]"
if {[llength $open] > 0} { error "fcu: [llength $open] nets are not routed" }

# Count the fill and write the final views of the layout
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { incr fill }
}
puts "fcu: $fill fill and decap cells"

write_db $results_dir/10_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/final.v
