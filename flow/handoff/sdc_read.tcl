# Hand-off constraints read alone

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set sdc_file $::env(HANDOFF_SDC)
set corner SS

# Read the kit's cells at SS, the macros' views and the level's netlist
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $handoff_dir/$level/$level.v
link_design $level

# Read the constraints, then the extracted wires
puts "sdcread: $level $mode, reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  puts "sdcread: $level $mode, the file stops at an error ($message): FAIL"
  exit 1
}
puts "sdcread: $level $mode, read"
read_spef $handoff_dir/$level/${level}_$corner.spef

# Check that each clock is propagated
set faults 0
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "sdcread: $level $mode, clock [get_name $clock] is ideal: FAIL"
    incr faults
  }
}

# Check each probed input against the reference arrival that the file states
# The launch clock's network delay at an input is the late arrival at its reference register on a
# setup path and the early one on a hold path. Their mean is the figure that the file states.
set stated [dict create]
set input [open $sdc_file]
set clock ""
foreach line [split [read $input] \n] {
  if {[regexp {^# Count (\w+) budgets from \S+, the ungated register nearest the mean arrival$} $line -> clock]} {
    continue
  }
  if {$clock ne "" && [regexp {^# \(mean ([-0-9.]+) ps, this register ([-0-9.]+) ps at SS\)$} $line -> mean own]} {
    dict set stated $clock [list $mean $own]
  }
  set clock ""
}
close $input
if {[dict size $stated] == 0} {
  puts "sdcread: $level $mode, the file states no reference: FAIL"
  incr faults
}
proc launch_latency {port side} {
  with_output_to_variable report [list report_checks -from [get_ports $port] -path_delay $side -format full -digits 3]
  if {![regexp {Startpoint: } $report]} {
    error "sdcread: no $side path from $port"
  }
  if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)\s*$} $report -> latency]} {
    return 0.0
  }
  return $latency
}
foreach {port clock} $::env(PROBES) {
  set late [launch_latency $port max]
  set early [launch_latency $port min]
  set latency [expr {($late + $early) / 2}]
  if {![dict exists $stated $clock]} {
    puts "sdcread: $level $mode, $port counts from $latency ps of $clock, which has no stated reference: FAIL"
    incr faults
    continue
  }
  lassign [dict get $stated $clock] mean own
  set verdict [expr {abs($latency - $own) <= 1.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr faults
  }
  puts [format "sdcread: %s %s, %s counts from %.2f ps of %s (early %.2f, late %.2f), reference %.1f ps, mean %.1f ps: %s" \
    $level $mode $port $latency $clock $early $late $own $mean $verdict]
}

# Report the worst slack for the record
puts [format "sdcread: %s %s at %s, worst setup %.1f ps, worst hold %.1f ps" $level $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
if {$faults > 0} {
  puts "sdcread: $level $mode: FAIL"
  exit 1
}
puts "sdcread: $level $mode: PASS"
exit 0
