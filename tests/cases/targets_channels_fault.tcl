# Unit with a tile moved up

# Arguments: the unit's DEF, the copy to write and the move in um
# Moving u_tile_1 up by 5.5 um makes it overlap u_tile_0 and opens a 10.5 um channel below it.
lassign $argv source target move
set input [open $source]
set output [open $target w]
set dbu 0
set moved 0
while {[gets $input line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
  if {[regexp {^(\s*-\s+u_tile_1\s+fcu_tile\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$} \
      $line -> head x y tail]} {
    set line "$head$x [expr {$y + round($move * $dbu)}]$tail"
    incr moved
  }
  puts $output $line
}
close $input
close $output
puts "faults: moved $moved tile by $move um"
if {$moved != 1} {
  exit 1
}
