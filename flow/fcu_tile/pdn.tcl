# Tile power grid

source [file dirname [info script]]/setup.tcl
read_db $results_dir/2_floorplan.odb

# Join every supply pin to its rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, and M5 straps that are the tile's supply pins
# A strap of each rail every 4.32 um, 2.16 um apart, so that the unit's M6 straps, which run
# on the same pitch, land on both rails over every tile copy.
define_pdn_grid -name tile -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Report the straps
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} { incr straps }
    }
  }
  puts "fcu_tile: $net has $straps M5 straps"
}

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
