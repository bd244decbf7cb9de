# Unit power grid

source [file dirname [info script]]/setup.tcl
read_db $results_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to its rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, channel straps and the mesh up to the bumps
# M7 pairs come every 5.4 um, so each SRAM column has an M7 strap of each rail within reach of
# its M6 straps. M8 takes its maximum width (2.0 um) and M9 1.8 um, to spread the current of the
# bumps over the spine. M9 stays narrower because its first strap, centred 1.0 um from the west
# edge, reached past the die at 2.0 um (two router faults).
# M6 stays at 4.32 um, because twice as many M6 straps left 120 spacing faults on M6 in the
# crowded east end of the spine.
define_pdn_grid -name unit -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid unit -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid unit -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid unit -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid unit -layer M9 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 1.0
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Drop the M6 straps onto each tile's M5 supply pins
define_pdn_grid -macro -name tile -cells fcu_tile -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tile -layers {M5 M6}

# Drop the M5 straps onto the SRAMs' M4 supply pins, which run across each macro
define_pdn_grid -macro -name sram -cells fakeregfile_128x64 -voltage_domains CORE -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Stop on any supply shape that the grid leaves apart
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
