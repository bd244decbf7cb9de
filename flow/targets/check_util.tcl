# Tile utilization

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(UTIL_TARGET)
set tolerance $::env(UTIL_TOLERANCE)
puts "util: $::env(SCAN_DB)"

# Sum the scan netlist's cells
# Taps, end caps, fill and decaps are not in the netlist and are left out.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$cells == 0 || $core_area <= 0.0} {
  puts "util: FAIL, no cells or no core in $::env(SCAN_DB)"
  exit 1
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]

# Give the outline that the target gives at the same height
set margin [expr {($die_height - $core_height) / 2.0}]
set needed_core [expr {$cell_area / ($target / 100.0)}]
set needed_width [expr {$needed_core / $core_height + ($die_width - $core_width)}]
source $::env(UNIT_STACK)
lassign [unit_outline $needed_width $die_height] unit_width unit_height
puts [format "util: %d cells, %.1f um2, core %.3f x %.3f um (%.1f um2) in a %.3f x %.3f um tile" \
  $cells $cell_area $core_width $core_height $core_area $die_width $die_height]
puts [format "util: %.1f%% needs a core of %.1f um2, a tile of %.3f x %.3f um and a unit of %.1f x %.1f um (1:%.2f)" \
  $target $needed_core $needed_width $die_height $unit_width $unit_height [expr {$unit_height / $unit_width}]]

# Hold the fill to the target
# The outline is snapped to whole rows and to the site and track grid, so the fill may stand off
# the target by the tolerance.
if {abs($utilization - $target) > $tolerance} {
  puts [format "util: utilization %.2f%%, target %.1f%% within %.1f points: FAIL" $utilization $target $tolerance]
  exit 1
}
puts [format "util: utilization %.2f%%, target %.1f%% within %.1f points: PASS" $utilization $target $tolerance]
