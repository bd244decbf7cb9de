# Scan chain faults in a netlist copy

# Usage: tclsh netsim_scan_faults.tcl cut|swap CHAIN_ORDER NETLIST FAULTY_NETLIST CHAIN POSITION
#          [CHAIN POSITION]
# cut opens the scan input of the flop at POSITION of CHAIN. swap exchanges the scan inputs of
# two flops, so each chain continues in the other one from there.
lassign $argv mode order_file netlist faulty_netlist
set places [lrange $argv 4 end]

set handle [open $order_file]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set chain_flops([lindex $words 1]) [lrange $words 2 end]
}
close $handle

set handle [open $netlist]
set text [read $handle]
close $handle

# Find the scan input connection of a flop
proc scan_input {text flop} {
  set start [string first "$flop " $text]
  if {$start < 0} {
    puts stderr "faults: $flop is not in the netlist"
    exit 1
  }
  set pin [string first ".SI(" $text $start]
  set end [string first ")" $text $pin]
  return [list [expr {$pin + 4}] [expr {$end - 1}]]
}

set flops {}
foreach {chain position} $places {
  set flop [lindex $chain_flops($chain) $position]
  if {$flop eq "" || [string match */* $flop]} {
    puts stderr "faults: chain $chain has no own flop at position $position"
    exit 1
  }
  lappend flops $flop
}

switch $mode {
  cut {
    lassign [scan_input $text [lindex $flops 0]] first last
    set text [string replace $text $first $last scan_cut_net]
    regsub {\n wire } $text "\n wire scan_cut_net;\n wire " text
    puts "faults: cut chain [lindex $places 0] at flop [lindex $places 1] ([lindex $flops 0])"
  }
  swap {
    lassign $flops flop_a flop_b
    lassign [scan_input $text $flop_a] first_a last_a
    lassign [scan_input $text $flop_b] first_b last_b
    set net_a [string range $text $first_a $last_a]
    set net_b [string range $text $first_b $last_b]

    # Replace the later connection first, so the earlier offsets hold
    if {$first_a > $first_b} {
      set text [string replace $text $first_a $last_a $net_b]
      set text [string replace $text $first_b $last_b $net_a]
    } else {
      set text [string replace $text $first_b $last_b $net_a]
      set text [string replace $text $first_a $last_a $net_b]
    }
    puts "faults: swapped the scan inputs of $flop_a (chain [lindex $places 0]) and $flop_b (chain [lindex $places 2])"
  }
  default {
    puts stderr "faults: unknown fault $mode"
    exit 1
  }
}

set handle [open $faulty_netlist w]
puts -nonewline $handle $text
close $handle
