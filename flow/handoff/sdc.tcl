# Hand-off constraints with their clock references written out

source $::env(LEVEL_SETUP)
set level $::env(LEVEL)
set source_file $::env(HANDOFF_SOURCE_SDC)
set target_file $::env(HANDOFF_SDC)

# Read the routed layout and its extracted wires
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Source the constraints at the top level
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# find by a helper of the sign-off command once the tree is built. Sourcing them here, rather than
# through read_sdc, keeps the register that they chose readable in this session.
set ::clock_tree_built 1
source $source_file
set_propagated_clock [all_clocks]

# Check whether a register's clock passes a clock gate
proc behind_gate {pin} {
  for {set level 0} {$level < 64} {incr level} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set instance [$driver instance]
    if {[string match ICG* [get_name [$instance cell]]]} {
      return 1
    }
    set pin [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
  }
  error "handoff: no clock source above [get_full_name $pin]"
}

# Pick the reference register of a clock
# Take the register nearest the mean arrival among those whose clock passes no clock gate. Some
# timers pass only the falling edge through the kit's clock gate while scan_en is held at 1, and a
# reference behind a gate then leaves every port budget without a clock edge.
proc reference_register {clock mean} {
  set best ""
  set best_gap 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[string match ICG* [get_name [$instance cell]]] || [behind_gate $pin]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      continue
    }
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    set name [get_full_name $pin]
    if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && $name < [lindex $best 0])} {
      set best [list $name [expr {($early + $late) / 2}]]
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "handoff: no register of $clock outside the clock gates"
  }
  return $best
}

# Copy the constraints, with each reference named
set input [open $source_file]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output {}
set in_driver_block 0
set propagated 0
set references 0
foreach line $lines {
  if {$in_driver_block} {
    if {$line eq "\}"} {
      set in_driver_block 0
    } else {
      lappend output [string trimleft $line]
    }
    continue
  }

  # Keep the drivers, which only the flow's timing views leave out
  if {[regexp {^if \{!\[info exists ::sdc_no_drivers\]} $line]} {
    set in_driver_block 1
    continue
  }

  # Drop the helper
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    continue
  }

  # Name the reference register of each clock
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    set mean [mean_clock_arrival $clock]
    lassign [reference_register $clock $mean] pin arrival
    if {!$propagated} {
      lappend output "# Propagate the clocks, because every port budget counts from a register's clock arrival"
      lappend output "set_propagated_clock \[all_clocks\]"
      set propagated 1
    }
    lappend output [format "# Count %s budgets from %s, the ungated register nearest the mean arrival" $clock $pin]
    lappend output [format "# (mean %.1f ps, this register %.1f ps at %s)" $mean $arrival $corner]
    lappend output "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    puts [format "handoff: %s %s reference %s at %.1f ps, mean arrival %.1f ps at %s" $level $clock $pin $arrival \
      $mean $corner]
    incr references
    continue
  }
  lappend output $line
}
if {$in_driver_block} {
  error "handoff: $level $source_file: the driver block has no end"
}
if {$references == 0} {
  error "handoff: $level $source_file: no clock reference found"
}

# Refuse anything that still needs the flow
set text [join $output \n]
foreach pattern {::  at_mean_arrival  mean_clock_arrival  {source }} {
  if {[string first $pattern $text] >= 0} {
    error "handoff: $level $source_file: '$pattern' is left in the hand-off constraints"
  }
}

# Write the file under a title that names its source
set title [lindex $output 0]
set body [lrange $output 1 end]
set file [open $target_file w]
puts $file "$title, hand-off"
puts $file "# Written by flow/handoff/sdc.tcl from $source_file on the routed layout, with the clock"
puts $file "# references resolved, so that it reads without the flow's helpers."
puts $file [join $body \n]
close $file
puts "handoff: [file rootname [file tail $target_file]], $references clock references"
