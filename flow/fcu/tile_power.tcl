# Tile power for the unit's drop estimate

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)
read_db $::env(TILE_PLACED)

# Read the typical corner, where the drop is judged
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_sdc $::env(TILE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Take random lane data at full rate, as the unit's estimate does
set_power_activity -input -activity 0.5
set power_mw [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
puts [format "fcu: tile power %.2f mW at the typical corner" $power_mw]
set file [open $::env(REPORTS_DIR)/tile_power_mw.txt w]
puts $file [format %.3f $power_mw]
close $file
