# Timing view with one output's delays moved

# Arguments: source view, faulty copy, pin, shift in ps
lassign $argv source_file fault_file pin shift

# Add the shift to every number in the quoted lists of a line
proc shift_values {line shift} {
  set result ""
  set start 0
  foreach range [regexp -all -indices -inline {"[^"]*"} $line] {
    lassign $range first last
    append result [string range $line $start [expr {$first - 1}]]
    set values [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ,]
    set values [lmap value $values { format %.2f [expr {$value + $shift}] }]
    append result "\"[join $values ,]\""
    set start [expr {$last + 1}]
  }
  append result [string range $line $start end]
}

# Move every delay table of the pin, early and late alike
set input [open $source_file]
set output [open $fault_file w]
set in_pin 0
set in_delay 0
set depth 0
set tables 0
while {[gets $input line] >= 0} {
  if {!$in_pin && [string first "pin(\"$pin\")" $line] >= 0} {
    set in_pin 1
    set depth 0
  }
  if {$in_pin} {
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set in_delay 1
      incr tables
    } elseif {$in_delay && [string first "\"" $line] >= 0} {
      set line [shift_values $line $shift]
    }
    if {[string first "\}" $line] >= 0} { set in_delay 0 }
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$depth <= 0} { set in_pin 0 }
  }
  puts $output $line
}
close $input
close $output
if {$tables == 0} {
  puts "faults: no delay table of $pin in $source_file"
  exit 1
}
puts "faults: $tables delay tables of $pin moved by $shift ps in $fault_file"
