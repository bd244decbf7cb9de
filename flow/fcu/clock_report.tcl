# Unit clock skew and insertion delay at one corner

source [file dirname [info script]]/setup.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Latency of a clock pin, the early and late rising arrivals averaged
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Gather the spine's registers and SRAMs, and the tiles' pins
set registers {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend registers [latency $pin]
  }
}
set srams {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend srams [latency $pin]
  }
}
if {[llength $registers] == 0 || [llength $srams] != 64} {
  error "clock: found [llength $registers] registers and [llength $srams] SRAM clock pins on clk"
}

# Tile insertion delay from the corner's timing view
set insertion [expr {([tile_tree_path $corner min] + [tile_tree_path $corner max]) / 2.0}]
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  lappend tiles [latency [get_pins u_tile_$t/clk]]
}

# Write the figures
proc figures {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}
set report [open $reports_dir/clock_$::env(CLOCK_STAGE)_$corner.txt w]
proc line {text} {
  puts "clock: $text"
  puts $::report $text
}
line "$::env(CLOCK_STAGE) at $corner, $parasitics, latencies from the clk port in ps, early and late averaged"
lassign [figures $registers] low mean high
line [format "spine registers: %d, latency %.1f to %.1f, mean %.1f, skew %.1f" [llength $registers] $low $high \
  $mean [expr {$high - $low}]]
set spine_mean $mean
lassign [figures $srams] low mean high
line [format "SRAM clock pins: %d, latency %.1f to %.1f, mean %.1f, %.1f from the spine registers' mean" \
  [llength $srams] $low $high $mean [expr {$mean - $spine_mean}]]
lassign [figures $tiles] low mean high
line [format "tile clock pins: %s" [join [lmap value $tiles {format %.1f $value}] {, }]]
line [format "tile pins %.1f to %.1f, skew %.1f; tile insertion %.1f from its view" $low $high [expr {$high - $low}] \
  $insertion]
line [format "tile registers at %.1f mean, %.1f from the spine registers' mean" [expr {$mean + $insertion}] \
  [expr {$mean + $insertion - $spine_mean}]]
set all [concat $registers [lmap value $tiles {expr {$value + $insertion}}]]
lassign [figures $all] low mean high
line [format "all registers, tiles by their view: skew %.1f" [expr {$high - $low}]]
close $report
report_clock_skew -digits 1 >> $reports_dir/clock_$::env(CLOCK_STAGE)_$corner.txt
