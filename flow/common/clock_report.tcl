# Clock skew and insertion delay

source $::env(LEVEL_SETUP)
set clock_name clk
if {[info exists ::env(CLOCK_NAME)]} {
  set clock_name $::env(CLOCK_NAME)
}
set report_file $::env(CLOCK_REPORT)

# Read the database, or stop
if {[catch {read_db $::env(CLOCK_DB)} message]} {
  puts "clock: FAIL cannot read $::env(CLOCK_DB): $message"
  exit 1
}

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract a routed database, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer takes extracted parasitics only from a SPEF file.
if {$routed} {
  set spef_file [file rootname $report_file].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Collect the rising-edge register clock pins
# Clock gates and macros pass the clock on or hold their own tree, so they are no sinks.
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  set master [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$master ne "NULL" && [[$master getMaster] isBlock]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "clock: FAIL $clock_name reaches no register clock pin in $::env(CLOCK_DB)"
  exit 1
}
puts "clock: $clock_name has [llength $sinks] sinks in $::env(CLOCK_DB)"

# Take each sink's arrival midway between early and late at every corner
# The midway arrival is what the port budgets count from, so skew and insertion delay use it too.
set out [open $report_file w]
puts $out "# clock corner sinks min_ps mean_ps max_ps skew_ps spread_ps"
set failures 0
foreach scene [sta::scenes] {
  set corner [$scene name]
  set arrivals {}
  set spread 0.0
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      if {[incr failures] <= 10} {
        puts "clock: FAIL no rising arrival at [get_full_name $pin] at $corner"
      }
      continue
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
    set spread [expr {max($spread, $late - $early)}]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s %s %d %.1f %.1f %.1f %.1f %.1f" $clock_name $corner [llength $arrivals] \
    $low $mean $high [expr {$high - $low}] $spread]
  puts $out $line
  puts [format "clock: %s at %s, %d sinks, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, early to late %.1f ps" \
    $clock_name $corner [llength $arrivals] $low $mean $high [expr {$high - $low}] $spread]
}
close $out
if {$failures > 0} {
  puts "clock: FAIL $failures sinks without a rising arrival"
  exit 1
}
