# Scan chain trace

# Usage: tclsh trace_chains.tcl TOP REPORT PLUSARGS ORDER NETLIST...
# A module defined in one netlist and placed in another (the tile in the unit) must come first.
lassign $argv top report_file plusargs_file order_file
set netlists [lrange $argv 4 end]
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "trace: ERROR $text"
}

# An open pin reads as a net of its own, which nothing else uses
proc pin_net {pins pin} {
  if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} {
    return [dict get $pins $pin]
  }
  return "(open)"
}

# Read the netlists
# Only what a chain or a clock can pass is kept: buffers, inverters, clock gates, scan flops and
# instances of other netlist modules. Flops without scan are counted. Repair also puts the clock
# inverters (CKINVDC) on data paths.
set path_cells {^(BUF|INV|HB|CKINVDC)[0-9x]}
set scan_cells {^SDF[HL]x}
set gate_cells {^ICGx}
set plain_flops_cells {^(DFF|DHL|DLL)}
set modules {}

foreach netlist $netlists {
  puts "trace: reading $netlist"
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  regsub -all -line {//.*$} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  set module {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} {
      set module {}
      set statement [string trim $statement]
    }
    if {$statement eq ""} { continue }
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module $name
      lappend modules $module
      set ports($module) {}
      set sinks($module) [dict create]
      set drivers($module) [dict create]
      set flops($module) {}
      set plain_flops($module) 0
      set children($module) {}
      continue
    }
    if {$module eq ""} { continue }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict lappend ports($module) $direction $name
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          dict lappend ports($module) $direction "$name\[$bit\]"
        }
      }
      continue
    }
    if {[regexp {^wire\s} $statement]} { continue }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
      dict lappend sinks($module) $right [list buffer $left 0]
      dict set drivers($module) $left $right
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
      problem "$netlist: unparsed statement in $module: [string range $statement 0 80]"
      continue
    }
    if {[regexp $plain_flops_cells $cell]} {
      incr plain_flops($module)
      continue
    }
    set child [info exists ports($cell)]
    if {!$child && ![regexp "$path_cells|$scan_cells|$gate_cells" $cell]} { continue }
    set pins [dict create]
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
    }
    if {$child} {
      lappend children($module) $cell $instance $pins
    } elseif {[regexp $scan_cells $cell]} {
      set edge [expr {[string index $cell 3] eq "H" ? "P" : "N"}]
      lappend flops($module) $instance
      set flop_data($module,$instance) [list $edge [pin_net $pins QN] [pin_net $pins CLK]]
      dict lappend sinks($module) [pin_net $pins SI] [list flop $instance]
    } elseif {[regexp $gate_cells $cell]} {
      dict set drivers($module) [pin_net $pins GCLK] [pin_net $pins CLK]
    } else {
      set inverting [expr {[string match INV* $cell] || [string match CKINV* $cell]}]
      dict lappend sinks($module) [pin_net $pins A] [list buffer [pin_net $pins Y] $inverting]
      dict set drivers($module) [pin_net $pins Y] [pin_net $pins A]
    }
  }
}

# Expand a bus connection of a child instance into one net a bit, most significant first
proc connection_bits {net} {
  if {[regexp {^\{(.*)\}$} [string trim $net] -> inner]} {
    return [lmap part [split $inner ","] { string trim $part }]
  }
  return [list [string trim $net]]
}

# Find the clock port of a module that a clock net comes from
proc clock_root {module net} {
  set steps 0
  while {[dict exists $::drivers($module) $net] && $steps < 1000} {
    set net [dict get $::drivers($module) $net]
    incr steps
  }
  return $net
}

# Find where a net leads, through buffers and inverters
# Returns {kind target inverted} for every chain sink reached. Only scan outputs count among the
# module's ports, since the others are functional loads.
proc chain_sinks {module net} {
  global sinks child_pins chain_ports
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[info exists child_pins($module,$current)]} {
      foreach target $child_pins($module,$current) {
        lappend found [list child $target $inverted]
      }
    }
    if {[dict exists $chain_ports($module) $current]} {
      lappend found [list port $current $inverted]
    }
    if {![dict exists $sinks($module) $current]} { continue }
    foreach sink [dict get $sinks($module) $current] {
      if {[lindex $sink 0] eq "flop"} {
        lappend found [list flop [lindex $sink 1] $inverted]
        continue
      }
      lassign $sink kind next inverting
      if {![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue [list $next [expr {$inverted ^ $inverting}]]
      }
    }
  }
  return $found
}

# Trace every chain of a module from its scan inputs
# A chain's result is its end port, its edges (P or N for each flop), its inversion and the
# clock port of each step.
proc trace_module {module} {
  global ports flops flop_data children child_pins traced chain_result chain_order chain_ports
  if {[info exists traced($module)]} { return }
  set traced($module) 1

  set chain_ports($module) [dict create]
  if {[dict exists $ports($module) output]} {
    foreach port [lsearch -all -inline -glob [dict get $ports($module) output] {scan_out*}] {
      dict set chain_ports($module) $port 1
    }
  }

  # Trace the children first and index their scan inputs by net
  foreach {cell instance pins} $children($module) {
    trace_module $cell
    if {![dict exists $pins scan_in] || ![dict exists $pins scan_out]} { continue }
    set width [llength [lsearch -all -inline -glob [dict get $ports($cell) input] {scan_in*}]]
    set bits [connection_bits [dict get $pins scan_in]]
    set out_bits [connection_bits [dict get $pins scan_out]]
    if {[llength $bits] != $width} {
      problem "$module: $instance connects [llength $bits] of its $width scan inputs"
      continue
    }
    set clock [clock_root $module [pin_net $pins clk]]
    for {set index 0} {$index < $width} {incr index} {
      set bit [expr {$width - 1 - $index}]
      lappend child_pins($module,[lindex $bits $index]) [list $cell $instance $bit $out_bits $clock]
    }
  }

  set inputs [lsearch -all -inline -glob [dict get $ports($module) input] {scan_in*}]
  set on_chain [dict create]
  foreach input $inputs {
    regexp {\[(\d+)\]} $input -> chain
    set edges {}
    set inverted 0
    set order {}
    set clocks {}
    set net $input
    while {1} {
      set found [chain_sinks $module $net]
      if {[llength $found] == 0} {
        problem "$module chain $chain ends at net $net after [string length $edges] flops"
        break
      }
      if {[llength $found] > 1} {
        problem "$module chain $chain forks at net $net into [llength $found] branches"
        break
      }
      lassign [lindex $found 0] kind target path_inverted
      set inverted [expr {$inverted ^ $path_inverted}]
      if {$kind eq "port"} {
        set chain_result($module,$chain) [list $target $edges $inverted $clocks]
        if {$target ne "scan_out\[$chain\]"} {
          problem "$module chain $chain from $input ends at $target"
        }
        break
      }
      if {$kind eq "flop"} {
        if {[dict exists $on_chain $target]} {
          problem "$module chain $chain loops back to $target"
          break
        }
        dict set on_chain $target $chain
        lassign $flop_data($module,$target) edge net clock_net
        append edges $edge
        set inverted [expr {!$inverted}]
        lappend order $target
        lappend clocks [clock_root $module $clock_net]
        continue
      }

      # Step through a child's chain to the net on its matching scan output
      lassign $target cell instance bit out_bits clock
      if {![info exists chain_result($cell,$bit)]} {
        problem "$module chain $chain enters $instance at scan_in\[$bit\], which has no complete chain"
        break
      }
      lassign $chain_result($cell,$bit) child_end child_edges child_inverted
      if {![regexp {^scan_out\[(\d+)\]$} $child_end -> out_bit]} {
        problem "$module chain $chain leaves $instance at $child_end"
        break
      }
      append edges $child_edges
      set inverted [expr {$inverted ^ $child_inverted}]
      lappend order "$instance/scan_in\[$bit\]..scan_out\[$out_bit\]"
      lappend clocks {*}[lrepeat [string length $child_edges] $clock]
      set net [lindex $out_bits [expr {[llength $out_bits] - 1 - $out_bit}]]
    }
    set chain_order($module,$chain) $order
  }

  # Every scan flop must be on a chain
  set missing 0
  foreach flop $flops($module) {
    if {![dict exists $on_chain $flop]} {
      incr missing
      if {$missing <= 5} { problem "$module: scan flop $flop is on no chain" }
    }
  }
  if {$missing > 5} { problem "$module: [expr {$missing - 5}] more scan flops are on no chain" }
  if {$::plain_flops($module) > 0} {
    problem "$module: $::plain_flops($module) flops without scan"
  }
  puts "trace: $module has [llength $flops($module)] scan flops on [llength $inputs] chains"
}

# Count the cycles from scan_in to scan_out
# Times are in quarter cycles. The testbench drives scan_in a quarter cycle after the rising
# edge and samples scan_out a quarter cycle before the next one. A rising-edge flop takes the
# next rising edge, a falling-edge flop the next falling edge.
proc shift_cycles {edges} {
  set time 1
  foreach edge [split $edges ""] {
    if {$edge eq "P"} {
      set time [expr {($time / 4 + 1) * 4}]
    } elseif {$time % 4 < 2} {
      set time [expr {($time / 4) * 4 + 2}]
    } else {
      set time [expr {($time / 4 + 1) * 4 + 2}]
    }
  }
  return [expr {($time - 3) / 4 + 1}]
}

if {$top ni $modules} {
  problem "top module $top is in none of the netlists"
  exit 1
}
trace_module $top

# Write the report, the testbench's arguments and the order of each chain
set report [open $report_file w]
set plusargs [open $plusargs_file w]
set order [open $order_file w]
set inputs [lsearch -all -inline -glob [dict get $ports($top) input] {scan_in*}]
foreach input $inputs {
  regexp {\[(\d+)\]} $input -> chain
  if {[info exists chain_result($top,$chain)] && [lindex $chain_result($top,$chain) 0] eq "scan_out\[$chain\]"} {
    lassign $chain_result($top,$chain) end edges inverted clocks
    set changes 0
    for {set step 1} {$step < [llength $clocks]} {incr step} {
      if {[lindex $clocks $step] ne [lindex $clocks $step-1]} { incr changes }
    }
    set cycles [shift_cycles $edges]
    puts $plusargs "+length_$chain=$cycles +inverted_$chain=$inverted"
    set line [format "chain %2d  %-12s %5d flops (%d falling edge)  %5d cycles  %-12s  clocks %s, %d changes" \
      $chain $input [string length $edges] [regexp -all N $edges] $cycles \
      [expr {$inverted ? "inverted" : "not inverted"}] [join [lsort -unique $clocks] " "] $changes]
  } else {
    puts $plusargs "+length_$chain=-1 +inverted_$chain=0"
    set line [format "chain %2d  %-12s broken" $chain $input]
  }
  puts $report $line
  puts "trace: $line"
  puts $order "chain $chain [join $chain_order($top,$chain) { }]"
}
foreach text $problems {
  puts $report "ERROR $text"
}
close $report
close $plusargs
close $order

if {[llength $problems] > 0} {
  puts "trace: FAIL, [llength $problems] problems"
  exit 1
}
puts "trace: PASS, [llength $inputs] chains"
