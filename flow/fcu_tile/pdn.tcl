# Tile power grid

source [file dirname [info script]]/setup.tcl
read_db $results_dir/2_floorplan.odb

# Join every supply pin to its rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2
define_pdn_grid -name tile -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# M5 straps, which are the tile's supply pins
# The first set has a strap of each rail every 4.32 um, 2.16 um apart, where the unit's M6 straps
# land on both rails over every tile copy, so it must not move. The second set puts a strap of
# the other rail 0.54 um west of each, which brings every cell within 1.35 um of a strap of either
# rail on the M2 rails.
set strap_width 0.12
set strap_pitch 4.32
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing 2.04 -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing 2.04 -pitch $strap_pitch -offset 0.54 \
  -starts_with GROUND

# Find the strap centres of both sets, as offsets from the core's west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set straps [dict create VDD {} VSS {}]
for {set base 0.0} {$base < $core_width} {set base [expr {$base + $strap_pitch}]} {
  foreach {net offset} {VSS 0.54 VDD 1.08 VDD 2.70 VSS 3.24} {
    set x [expr {$base + $offset}]
    if {$x + $strap_width / 2 <= $core_width} {
      dict lappend straps $net $x
    }
  }
}

# Add an edge strap for a rail whose last strap is more than 1.08 um from a core edge
# Cells beyond the last strap of their rail are fed from one side only, and their drop grows
# with the square of that distance. Within 1.08 um it stays under the drop halfway between the
# two sets' straps. An edge strap keeps 0.3 um from every other strap for the via stacks.
set edge_reach 1.08
set edge_clearance 0.3
proc edge_strap {straps net edge core_width reach clearance} {
  set positions [lsort -real [dict get $straps $net]]
  set others [concat {*}[dict values $straps]]
  if {$edge eq "west"} {
    set gap [lindex $positions 0]
    set start 0.12
    set step 0.054
  } else {
    set gap [expr {$core_width - [lindex $positions end]}]
    set start [expr {$core_width - 0.12}]
    set step -0.054
  }
  if {$gap <= $reach} {
    return ""
  }
  for {set x $start} {abs($x - $start) <= $reach} {set x [expr {$x + $step}]} {
    set free 1
    foreach other $others {
      if {abs($other - $x) < $clearance} {
        set free 0
      }
    }
    if {$free} {
      return [format %.3f $x]
    }
  }
  error "fcu_tile: no room for a $net strap at the $edge edge"
}
foreach edge {west east} {
  foreach net {VDD VSS} {
    set x [edge_strap $straps $net $edge $core_width $edge_reach $edge_clearance]
    if {$x ne ""} {
      puts "fcu_tile: $net edge strap at [format %.3f [expr {$core_left + $x}]] um, $edge"
      add_pdn_stripe -grid tile -layer M5 -width $strap_width -nets $net -offset $x -pitch $strap_pitch \
        -number_of_straps 1
      dict lappend straps $net $x
    }
  }
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Check the straps and their reach of both core edges
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set centres [lsort -real $centres]
  set west [expr {[lindex $centres 0] - $core_left}]
  set east [expr {$core_right - [lindex $centres end]}]
  puts [format "fcu_tile: %s has %d M5 straps, %.3f um from the west and %.3f um from the east core edge" \
    $net [llength $centres] $west $east]
  if {$west > $edge_reach + 0.01 || $east > $edge_reach + 0.01} {
    error "fcu_tile: a $net strap is missing within $edge_reach um of a core edge"
  }
}

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
