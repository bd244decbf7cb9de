# SLVT share of cells

# Arguments: the tile's and the unit's count files and the limit in percent
lassign $argv tile_file unit_file limit

proc read_counts {file_name} {
  if {![file readable $file_name]} {
    puts "slvt: FAIL, cannot read $file_name"
    exit 1
  }
  set counts [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] key value
    dict set counts $key $value
  }
  close $file
  foreach key {cells slvt} {
    if {![dict exists $counts $key] || ![string is integer -strict [dict get $counts $key]]} {
      puts "slvt: FAIL, no $key count in $file_name"
      exit 1
    }
  }
  return $counts
}
set tile [read_counts $tile_file]
set unit [read_counts $unit_file]
if {![dict exists $unit "block fcu_tile"]} {
  puts "slvt: FAIL, no tile instances in $unit_file"
  exit 1
}
set copies [dict get $unit "block fcu_tile"]

# Judge the tile, the top's own logic and the whole unit with every tile copy
set failed 0
foreach {level cells slvt} [list \
    fcu_tile [dict get $tile cells] [dict get $tile slvt] \
    "fcu top logic" [dict get $unit cells] [dict get $unit slvt] \
    "fcu with $copies tiles" [expr {[dict get $unit cells] + $copies * [dict get $tile cells]}] \
      [expr {[dict get $unit slvt] + $copies * [dict get $tile slvt]}]] {
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "slvt: %s: %d of %d cells, %.1f%%, limit %.1f%%: %s" $level $slvt $cells $share $limit $verdict]
}
if {$failed > 0} {
  exit 1
}
