# Flat timing faults in copies of a SPEF or a constraint file

# Usage: tclsh netsim_flat_faults.tcl spef SPEF COPY COUNT
#        tclsh netsim_flat_faults.tcl sdc SDC COPY
# spef leaves the first COUNT nets out of the copy. sdc cuts every path through a tile port, so
# the report of paths across the tile boundaries has nothing to show.
lassign $argv mode source copy count

set input [open $source]
set output [open $copy w]

switch $mode {
  spef {
    set dropped 0
    set skipping 0
    while {[gets $input line] >= 0} {
      if {[string match {\*D_NET *} $line] && $dropped < $count} {
        set skipping 1
        incr dropped
      }
      if {!$skipping} { puts $output $line }
      if {$skipping && [string match {\*END*} $line]} { set skipping 0 }
    }
    if {$dropped < $count} {
      puts stderr "faults: $source holds only $dropped nets"
      exit 1
    }
    puts "faults: left $dropped nets out of [file tail $source]"
  }
  sdc {
    fcopy $input $output
    puts $output "\n# Fault case: no path through a tile port is timed"
    puts $output {set_false_path -through [get_pins u_tile_*/*]}
    puts "faults: cut every path through a tile port in [file tail $source]"
  }
  default {
    puts stderr "faults: unknown fault $mode"
    exit 1
  }
}
close $input
close $output
