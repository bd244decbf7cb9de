# File reset without the acknowledge stage

# Usage: tclsh file_reset_bypass.tcl SOURCE COPY
# Writes a copy of the reset block in which u_file_sync takes core_rst_n_in_reg again, so the
# register side's view of the core reset returns to clk without the reg_clk register
# core_rst_n_after_ack.
lassign $argv source copy

set handle [open $source]
set text [read $handle]
close $handle

# Find the instance
set start [string first " u_file_sync (" $text]
if {$start < 0} {
  puts stderr "faults: no instance u_file_sync in $source"
  exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]

# Reconnect its input
if {![regsub {\.async_in(\s*)\(\s*core_rst_n_after_ack\s*\)} $statement {.async_in\1(core_rst_n_in_reg)} changed]} {
  puts stderr "faults: u_file_sync does not take core_rst_n_after_ack in $source"
  exit 1
}
set text [string replace $text $start $end $changed]
puts "faults: u_file_sync takes core_rst_n_in_reg in [file tail $copy]"

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
