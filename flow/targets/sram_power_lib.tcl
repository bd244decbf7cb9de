# SRAM timing view without power

# The power run counts each SRAM as a fixed 2.0 mW, so this copy of the SRAM's Liberty has every
# internal power table and the leakage set to zero. Timing stays as it is.
lassign $argv source target

set input [open $source]
set output [open $target w]
set tables 0
set zeroed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(rise_power|fall_power)\s*\(} $line]} {
    set tables 1
  } elseif {$tables && [regexp {^(\s*values\s*\()(.*)(\).*)$} $line -> head body tail]} {
    regsub -all {[-+0-9.eE]+} $body 0 body
    set line "$head$body$tail"
    set tables 0
    incr zeroed
  } elseif {[regexp {^(\s*cell_leakage_power\s*:\s*)[-+0-9.eE]+(.*)$} $line -> head tail]} {
    set line "${head}0$tail"
    incr zeroed
  }
  puts $output $line
}
close $input
close $output
puts "sram lib: $zeroed power tables and leakage values set to zero in $target"
if {$zeroed == 0} {
  exit 1
}
