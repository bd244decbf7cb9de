# Unit timing view against the unit's own timing

# Arcs compared at each corner: kind, port and clock
# Tile 0 sits at the north end of the stack and tile 7 at the south end.
set arcs {
  setup             lane_valid[0]    clk
  setup             lane_id[2047]    clk
  setup             out_ready[7]     clk
  hold              lane_valid[0]    clk
  clock_to_out_max  out_valid[0]     clk
  clock_to_out_max  out_offset[255]  clk
  clock_to_out_min  out_valid[0]     clk
  clock_to_out_max  reg_ack          reg_clk
}

# Largest difference allowed between the view and the layout, in ps
# The view's tables are indexed at a few loads and slews, and interpolating between them is off by
# about a picosecond at 4 fF.
set tolerance 3.0

set corner $::env(CORNER)
set side $::env(LIB_CHECK_SIDE)
if {$side ni {design view}} {
  error "libcheck: LIB_CHECK_SIDE is design or view, not $side"
}
set measured_file $::env(LIB_CHECK_DIR)/design_$corner.txt
set wrapper_file $::env(LIB_CHECK_DIR)/fcu_model.v

# Put every checked port at its clock's edge with no uncertainty
# An arc is then the clock period less the setup slack at the port, or the hold slack itself.
proc constrain_ports {arcs} {
  set_clock_uncertainty 0 [all_clocks]
  foreach {kind port clock} $arcs {
    if {[string match clock_to_out* $kind]} {
      set_output_delay 0 -clock $clock [get_ports $port]
    } else {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Measure one arc in ps
proc measure {kind port clock} {
  set period [get_property [get_clocks $clock] period]
  switch $kind {
    setup            { set found [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] }
    hold             { set found [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] }
    clock_to_out_max { set found [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1] }
    clock_to_out_min { set found [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1] }
    default          { error "libcheck: unknown arc kind $kind" }
  }
  if {[llength $found] == 0} {
    error "libcheck: no timed path for $kind at $port"
  }
  set slack [get_property [lindex $found 0] slack]
  switch $kind {
    setup            { return [expr {$period - $slack}] }
    hold             { return [expr {-$slack}] }
    clock_to_out_max { return [expr {$period - $slack}] }
    clock_to_out_min { return $slack }
  }
}

# Time the unit from its final database and parasitics, as its view was written
if {$side eq "design"} {
  source [file dirname [info script]]/../fcu/setup.tcl
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
  set ::sdc_no_drivers 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  constrain_ports $arcs

  # Record each arc
  file mkdir $::env(LIB_CHECK_DIR)
  set output [open $measured_file w]
  foreach {kind port clock} $arcs {
    set value [measure $kind $port $clock]
    puts $output [format "%s %s %s %.3f" $kind $port $clock $value]
    puts [format "libcheck: %s %s %s at %s from the layout: %.2f ps" $corner $kind $port $clock $value]
  }
  close $output

  # Write a top that holds the unit as one cell, with the unit's own ports
  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction low high
        dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set buses $base [list $direction $index $index]
      }
    } else {
      dict set buses [$bterm getName] [list $direction {} {}]
    }
  }
  set output [open $wrapper_file w]
  puts $output "module fcu_model ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {name shape} $buses {
    lassign $shape direction low high
    if {$low eq ""} {
      puts $output "  $direction $name;"
    } else {
      puts $output "  $direction \[$high:$low\] $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $output "  fcu u_fcu ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  puts "libcheck: $corner arcs of the layout in $measured_file"
  exit 0
}

# Time the unit as one cell of its timing view, with the same constraints
# The constraints' derates apply to the view as they would at the chip.
read_liberty $::env(HANDOFF_LIB)
read_verilog $wrapper_file
link_design fcu_model
set ::sdc_no_drivers 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
constrain_ports $arcs

# Compare each arc with the layout's
set measured [dict create]
set source [open $measured_file]
foreach line [split [read $source] \n] {
  if {$line eq ""} { continue }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    error "libcheck: unparsed line of $measured_file: $line"
  }
  dict set measured [lrange $line 0 2] [lindex $line 3]
}
close $source
set failed 0
foreach {kind port clock} $arcs {
  if {![dict exists $measured [list $kind $port $clock]]} {
    puts "libcheck: $corner $kind $port at $clock: FAIL, not measured on the layout"
    incr failed
    continue
  }
  set layout [dict get $measured [list $kind $port $clock]]
  set view [measure $kind $port $clock]
  set difference [expr {$view - $layout}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "libcheck: %s %-16s %-15s at %-7s layout %8.2f ps, view %8.2f ps, off by %6.2f ps: %s" \
    $corner $kind $port $clock $layout $view $difference $verdict]
}
set count [expr {[llength $arcs] / 3}]
if {$failed > 0} {
  puts "libcheck: $corner $failed of $count arcs beyond $tolerance ps: FAIL"
  exit 1
}
puts "libcheck: $corner $count arcs within $tolerance ps: PASS"
