# Reset faults in an RTL or netlist copy

# Usage: tclsh netsim_reset_faults.tcl register SOURCE COPY NAME
#        tclsh netsim_reset_faults.tcl instance NETLIST COPY INSTANCE
# register drops the first assignment to register NAME in SOURCE, which is its reset term.
# instance ties the rst_n pin of INSTANCE high, so that block never sees the reset.
lassign $argv mode source copy name

set handle [open $source]
set text [read $handle]
close $handle

switch $mode {
  register {
    if {![regexp -indices "\n\[ \t\]*$name <= \[^;\]*;" $text span]} {
      puts stderr "faults: no assignment to $name in $source"
      exit 1
    }
    set removed [string trim [string range $text {*}$span]]
    set text [string replace $text {*}$span ""]
    puts "faults: removed '$removed' from [file tail $source]"
  }
  instance {
    set start [string first " $name (" $text]
    if {$start < 0} {
      puts stderr "faults: no instance $name in $source"
      exit 1
    }
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    if {![regsub {\.rst_n\([^()]*\)} $statement {.rst_n(1'b1)} changed]} {
      puts stderr "faults: $name has no rst_n pin"
      exit 1
    }
    set text [string replace $text $start $end $changed]
    puts "faults: tied rst_n of $name high"
  }
  default {
    puts stderr "faults: unknown fault $mode"
    exit 1
  }
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
