# Routed constraints of the unit, one mode at one corner, in the flow's timer
#
# The project's own check of the routed unit's clocks, constraints and exceptions. Each item prints
# one line "constraints: PASS|FAIL  ITEM: text"; the session ends with an error when an item fails
# or when a file, a clock or a constraint is missing.
#   clocks       every register and macro clock pin has a clock, through a built tree (latency
#                above zero), and each clock's period and uncertainty are no easier than the limits
#   data pins    every data pin of a register and every input pin of a macro has a finite setup
#                slack, unless a held port (set_case_analysis) drives it through buffers and
#                inverters; in shift mode the functional data pins are left out, and the scan pins are judged
#   inputs       every data input reaches a timed check or a bounded delay; the only inputs that
#                reach nothing are those that the configuration allows unread
#   outputs      every output has a timed or bounded path, or is the target of a false path
#   exceptions   every path exception as the timer holds it matches at least one path, a delay
#                bound times at least one path as bounded, and every exception in the SDC as
#                written stands in a paragraph with a comment that gives its reason

source $::env(LEVEL_SETUP)
source $::env(LIMITS_TCL)
set mode $::env(MODE)
foreach file [list $::env(ROUTE_DB) $::env(ROUTE_SPEF) $::env(ROUTE_SDC)] {
  if {![file readable $file]} {
    error "constraints: no file $file"
  }
}
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTE_SPEF)

set ::failures 0
set ::items 0
proc result {ok item text} {
  incr ::items
  if {!$ok} { incr ::failures }
  puts "constraints: [expr {$ok ? {PASS} : {FAIL}}]  $item: $text"
}
proc sample {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown {, }]
}
proc object_name {object} {
  if {[catch {get_full_name $object} name]} { set name [get_name $object] }
  return $name
}
proc infinite {value} {
  return [expr {$value eq "INF" || $value eq "" || abs($value) > 1e20}]
}

# The constraints as the timer holds them, one command a line
set written $::env(REPORTS_DIR)/routed_constraints_$mode.sdc
write_sdc $written
set source [open $written]
set commands {}
set line ""
foreach text [split [read $source] \n] {
  if {[string index $text end] eq "\\"} {
    append line [string range $text 0 end-1] " "
    continue
  }
  append line $text
  set line [string trim $line]
  if {[regexp {^(set_case_analysis|set_clock_uncertainty|set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} \
      $line -> name]} {
    # The words with their object lists evaluated in this session
    lappend commands [list $name {*}[eval "list [string range $line [string length $name] end]"]]
  }
  set line ""
}
close $source

# Held ports
set held {}
foreach command $commands {
  if {[lindex $command 0] eq "set_case_analysis"} {
    foreach port [lindex $command 2] { lappend held [get_full_name $port] }
  }
}
puts "constraints: $mode, held ports: [join $held {, }]"

# True of a pin that a held port drives through buffers and inverters alone
proc held_pin {pin} {
  # The scan enable's buffer chains run up to a few hundred cells deep across the unit.
  set seen 0
  while {[incr seen] < 4096} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} { return [expr {[get_full_name [lindex $ports 0]] in $::held}] }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return 0 }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} { return 0 }
    set pin [lindex $inputs 0]
  }
  return 0
}

# Clocks: every clock pin clocked through a built tree
set clock_pins [all_registers -clock_pins]
set unclocked {}
set flat {}
foreach pin $clock_pins {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  } elseif {[get_property $pin arrival_max_rise] <= 0.0} {
    lappend flat [get_full_name $pin]
  }
}
result [expr {[llength $clock_pins] > 0 && [llength $unclocked] == 0}] "clocked registers" \
  "[llength $clock_pins] clock pins, [llength $unclocked] without a clock [sample $unclocked]"
result [expr {[llength $flat] == 0}] "built tree" \
  "[llength $flat] clock pins with no latency after the clock port [sample $flat]"

# Clocks: periods and uncertainties against the limits
foreach limit $::limit_clocks {
  lassign $limit pattern period setup hold
  set found 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![string match $pattern $name]} continue
    incr found
    set own_period [get_property $clock period]
    set own_setup ""
    set own_hold ""
    foreach command $commands {
      if {[lindex $command 0] ne "set_clock_uncertainty" || [lindex $command end] ne $name} continue
      if {[lindex $command 1] eq "-setup"} { set own_setup [lindex $command 2] }
      if {[lindex $command 1] eq "-hold"} { set own_hold [lindex $command 2] }
    }
    set ok [expr {$own_setup ne "" && $own_hold ne "" && $own_period <= $period + 0.001 \
      && $own_setup >= $setup - 0.001 && $own_hold >= $hold - 0.001}]
    result $ok "clock $name" [format "period %.1f ps (limit %.1f), uncertainty setup %s and hold %s ps (limits %.1f and %.1f)" \
      $own_period $period $own_setup $own_hold $setup $hold]
  }
  if {!$found} { result 0 "clock $pattern" "the constraints define no clock that the limits name" }
}

# Data pins of registers and input pins of macros
# In shift mode the scan inputs are timed and the functional data pins are idle behind scan_en.
set pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {$mode eq "shift" && ![regexp {/(SI|SE)$} $name]} continue
  dict set pins $name $pin
}
foreach cell [get_cells -filter "is_macro"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    dict set pins [get_full_name $pin] $pin
  }
}
set pins [dict values $pins]
set loose {}
set idle 0
foreach pin $pins {
  if {![infinite [get_property $pin slack_max]]} continue
  if {[held_pin $pin]} { incr idle; continue }
  lappend loose [get_full_name $pin]
}
result [expr {[llength $pins] > 0 && [llength $loose] == 0}] "data pins" \
  "[llength $pins] pins, $idle held, [llength $loose] with no timed check [sample $loose]"

# Inputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set unread {}
set untimed {}
set inputs 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $held || $name in $clock_ports} continue
  incr inputs
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unread $name
    continue
  }
  set ends [find_timing_paths -path_delay max -from $port -unconstrained]
  set timed 0
  foreach end $ends { if {![infinite [$end slack]]} { set timed 1 } }
  if {!$timed} { lappend untimed $name }
}
set extra [lmap name $unread { if {$name in $::limit_unread} continue; set name }]
result [expr {$inputs > 0 && [llength $untimed] == 0}] "inputs" \
  "$inputs data inputs, [llength $untimed] that reach no timed check [sample $untimed]"
result [expr {[llength $extra] == 0}] "unread inputs" \
  "[llength $unread] drive nothing, [llength $extra] of them not allowed unread [sample $extra]"

# Outputs
set false_targets {}
foreach command $commands {
  if {[lindex $command 0] ne "set_false_path" || [lsearch -exact $command -to] < 0} continue
  if {[lsearch -exact $command -from] >= 0 || [lsearch -exact $command -hold] >= 0 || [lsearch -exact $command -setup] >= 0} continue
  foreach port [concat {*}[lindex $command [expr {[lsearch -exact $command -to] + 1}]]] {
    lappend false_targets [get_full_name $port]
  }
}
set untimed {}
set falsed 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set ends [find_timing_paths -path_delay max -to $port -unconstrained]
  set timed 0
  foreach end $ends { if {![infinite [$end slack]]} { set timed 1 } }
  if {$timed} continue
  if {$name in $false_targets && [llength $ends]} { incr falsed; continue }
  lappend untimed $name
}
result [expr {[llength [all_outputs]] > 0 && [llength $untimed] == 0}] "outputs" \
  "[llength [all_outputs]] outputs, $falsed behind a false path, [llength $untimed] with no timed path [sample $untimed]"

# Exceptions as the timer holds them: each must match a path
# A hold-only exception is matched on the setup side, since the paths that it covers then still
# have one; a minimum delay is matched on the hold side.
proc exception_paths {command args} {
  set search {}
  set side max
  set value ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -from - -to - -through { lappend search $word [concat {*}[lindex $args [incr i]]] }
      -hold {}
      -setup - -ignore_clock_latency - -rise - -fall {}
      default { set value $word }
    }
  }
  if {$command eq "set_min_delay"} { set side min }
  return [list $side $search]
}
set exceptions 0
foreach command $commands {
  set name [lindex $command 0]
  if {$name ni {set_false_path set_max_delay set_min_delay set_multicycle_path}} continue
  incr exceptions
  lassign [exception_paths {*}$command] side search
  set ends [find_timing_paths -path_delay $side -unconstrained {*}$search]
  if {![llength $ends] && $name eq "set_false_path"} {
    # A false path from a start point leaves no arrival to report: search once without it.
    unset_path_exceptions {*}[lrange $command 1 end]
    set ends [find_timing_paths -path_delay $side -unconstrained {*}$search]
    set_false_path {*}[lrange $command 1 end]
  }
  set bounded 0
  foreach end $ends { if {[$end is_path_delay]} { set bounded 1 } }
  set ok [expr {[llength $ends] > 0 && ($name ni {set_max_delay set_min_delay} || $bounded)}]
  set text [lmap word [lrange $command 1 end] {
    if {[string match *_p_* $word]} { sample [lmap object [concat {*}$word] { object_name $object }] } else { set word }
  }]
  set text "$name [join $text { }]"
  result $ok "exception $exceptions" "[llength $ends] paths ($side) for $text"
}

# Exceptions as written: each in a paragraph with a comment
set source [open $::env(ROUTE_SDC)]
set paragraph_comment 0
set number 0
set silent {}
foreach text [split [read $source] \n] {
  incr number
  set text [string trim $text]
  if {$text eq ""} { set paragraph_comment 0; continue }
  if {[string index $text 0] eq "#"} { set paragraph_comment 1; continue }
  if {[lindex [split $text] 0] in {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} \
      && !$paragraph_comment} {
    lappend silent "line $number"
  }
}
close $source
result [expr {$exceptions > 0 && [llength $silent] == 0}] "exception reasons" \
  "[llength $silent] exceptions in [file tail $::env(ROUTE_SDC)] without a comment in their paragraph [sample $silent]"

puts "constraints: $mode, $::items items, $::failures failed"
if {$::failures} {
  error "constraints: $::failures of $::items items failed in $mode"
}
