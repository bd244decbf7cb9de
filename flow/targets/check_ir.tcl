# IR drop at the margin load

# Arguments: the tile's and the unit's drop summaries, their limits files, the margin and the
# specification's total in percent
lassign $argv tile_file unit_file tile_limits unit_limits margin total_limit

proc fail {message} {
  puts "ir: FAIL, $message"
  exit 1
}

# Read a level's locked limit, which holds at the workload's power
proc locked_limit {file_name} {
  if {![file readable $file_name]} {
    fail "cannot read $file_name"
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
    fail "no ir_drop_pct in $file_name"
  }
  return $limit
}

# Read the worst drop of each rail from a summary
proc drops {file_name level} {
  if {![file readable $file_name]} {
    fail "cannot read $file_name"
  }
  set result [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    if {![regexp "^$level (VDD|VSS) (\[0-9.\]+) mV (\[0-9.\]+)% at " $line -> net millivolts percent]} {
      fail "unparsed line in $file_name: $line"
    }
    dict set result $net $percent
  }
  close $file
  foreach net {VDD VSS} {
    if {![dict exists $result $net]} {
      fail "no $net drop in $file_name"
    }
  }
  return $result
}

set tile [drops $tile_file fcu_tile]
set unit [drops $unit_file fcu]
set tile_limit [expr {[locked_limit $tile_limits] * $margin}]
set unit_limit [expr {[locked_limit $unit_limits] * $margin}]

# Hold each level to its share and the sum to the total, rail by rail
set failed 0
foreach net {VDD VSS} {
  foreach {level drop limit} [list fcu_tile [dict get $tile $net] $tile_limit fcu [dict get $unit $net] $unit_limit \
      "fcu_tile + fcu" [expr {[dict get $tile $net] + [dict get $unit $net]}] $total_limit] {
    set verdict [expr {$drop > $limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "ir: %s %s %.3f%% at %.2f times the workload, limit %.3f%%: %s" $level $net $drop $margin $limit $verdict]
  }
}
if {$failed > 0} {
  exit 1
}
