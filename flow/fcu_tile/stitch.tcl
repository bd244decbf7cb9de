# Tile scan stitch

source [file dirname [info script]]/setup.tcl
read_db $results_dir/5_1_global.odb
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Collect scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
puts "fcu_tile: stitching $count scan flops into $chains chains"

# Cut the tile into one column a chain, with equal flop counts, west to east
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {($count + $chains - 1) / $chains}]
set row_pitch [expr {round(0.27 * $dbu * 4)}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Order the column as a serpentine over bands of four rows, from the south edge up
  set banded {}
  foreach flop $column {
    lassign $flop inst x y
    set band [expr {$y / $row_pitch}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend banded [list $inst $band $key]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $banded]]

  # Keep a synchronizer's first stage away from the chain's end
  set last [lindex $ordered end 0]
  if {[string match *stage1* [$last getName]] && [llength $ordered] > 1} {
    set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
  }

  # Join scan_in to the first flop, each output to the next flop's scan input
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $source
    }
  }

  # Drive scan_out from the last flop through the cell that held it at 0
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne ""} { $driver disconnect }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
  }
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $source
  puts "fcu_tile: chain $chain has [llength $ordered] flops, from [[lindex $ordered 0 0] getName] to [[lindex $ordered end 0] getName]"
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { continue }
  puts "fcu_tile: removing idle tie cell [$inst getName]"
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
global_connect

write_db $results_dir/5_2_stitch.odb
write_def $results_dir/5_2_stitch.def
