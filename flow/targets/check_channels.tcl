# Channels between tiles

# Arguments: the unit's DEF, the tile's LEF, the limit in um and the number of tiles
lassign $argv def_file lef_file limit tile_count
set tile_master fcu_tile
set sram_master fakeregfile_128x64
puts "channels: unit $def_file, tile $lef_file"

proc fail {message} {
  puts "channels: FAIL, $message"
  exit 1
}

foreach file [list $def_file $lef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the tile's size from its abstract
set file [open $lef_file]
set lef [read $file]
close $file
if {![regexp "MACRO\\s+$tile_master\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $lef -> tile_width tile_height]} {
  fail "no SIZE for $tile_master in $lef_file"
}

# Read the placed tiles and SRAMs from the DEF
set file [open $def_file]
set dbu 0
set section 0
set statement ""
set tiles {}
set srams {}
while {[gets $file line] >= 0} {
  if {!$section} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
      set section 1
    }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set section 2
    break
  }
  append statement " $line"
  if {![string match "*;" [string trim $line]]} { continue }
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
      $statement -> name master x y orient]} {
    if {$master eq $tile_master} {
      set width $tile_width
      set height $tile_height
      if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
      }
      set low_x [expr {double($x) / $dbu}]
      set low_y [expr {double($y) / $dbu}]
      lappend tiles [list $name $low_x $low_y [expr {$low_x + $width}] [expr {$low_y + $height}]]
    } elseif {$master eq $sram_master} {
      lappend srams [list $name [expr {double($y) / $dbu}]]
    }
  }
  set statement ""
}
close $file
if {$dbu == 0 || $section != 2} {
  fail "no UNITS or no complete COMPONENTS section in $def_file"
}
if {[llength $tiles] != $tile_count} {
  fail "found [llength $tiles] placed $tile_master instances, expected $tile_count"
}

# Pair each tile with the nearest tile above it that shares part of its width
# A gap that holds an SRAM is the spine, not a plain channel, and is only reported.
set tiles [lsort -real -index 2 $tiles]
set worst -1.0
set worst_pair {}
set channels 0
set failed 0
foreach lower $tiles {
  lassign $lower lower_name lower_x0 lower_y0 lower_x1 lower_y1
  set upper {}
  foreach candidate $tiles {
    lassign $candidate name x0 y0 x1 y1
    if {$name eq $lower_name || $y0 < $lower_y0 || $x1 <= $lower_x0 || $x0 >= $lower_x1} { continue }
    if {$upper eq "" || $y0 < [lindex $upper 2]} {
      set upper $candidate
    }
  }
  if {$upper eq ""} { continue }
  lassign $upper upper_name x0 upper_y0
  set gap [expr {$upper_y0 - $lower_y1}]
  set spine 0
  foreach sram $srams {
    set sram_y [lindex $sram 1]
    if {$sram_y >= $lower_y1 && $sram_y <= $upper_y0} {
      set spine 1
    }
  }
  if {$spine} {
    puts [format "channels: %s to %s: %.3f um, holds the spine, not a channel" $lower_name $upper_name $gap]
    continue
  }
  incr channels
  if {$gap < 0} {
    set verdict FAIL
    incr failed
    set note ", the outlines overlap"
  } elseif {$gap > $limit} {
    set verdict FAIL
    incr failed
    set note ""
  } else {
    set verdict PASS
    set note ""
  }
  puts [format "channels: %s to %s: %.3f um, limit %.1f um, %s%s" $lower_name $upper_name $gap $limit $verdict $note]
  if {$gap > $worst} {
    set worst $gap
    set worst_pair "$lower_name to $upper_name"
  }
}
# Expect two stacks, one on each side of the spine
if {$channels != $tile_count - 2} {
  fail "found $channels channels between stacked tiles, expected [expr {$tile_count - 2}]"
}
if {$failed > 0} {
  puts [format "channels: %d of %d channels out of 0 to %.1f um: FAIL" $failed $channels $limit]
  exit 1
}
puts [format "channels: widest %.3f um (%s) of %d, limit %.1f um: PASS" $worst $worst_pair $channels $limit]
