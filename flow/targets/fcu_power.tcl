# Unit power on the workload

source $::env(FLOW_SCRIPTS)/activity.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
file mkdir $reports_dir
read_db $::env(FCU_DB)

# Read the corner, the SRAM without power and the tile's timing view
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(SRAM_POWER_LIB)
read_liberty $::env(TILE_LIB)
read_sdc $::env(FCU_SDC_FILE)

# Take extracted parasitics where the stage has them, else placement estimates
if {[info exists ::env(FCU_SPEF)] && $::env(FCU_SPEF) ne ""} {
  read_spef $::env(FCU_SPEF)
  set parasitics "extracted $::env(FCU_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "power: $::env(FCU_DB) at $corner, $parasitics"

# Annotate the top's own cells
set nets [saif_nets $::env(ACTIVITY_SAIF) $::env(ACTIVITY_SCOPE)]
set cycles [expr {[lindex [dict get $nets clk] 2] / 2.0}]
set counts [annotate_activity $nets $cycles]
set matched [dict get $counts registers]
set share [expr {100.0 * $matched / ($matched + [dict get $counts unmatched])}]
puts [format "power: %d ports, %d registers and %d clock gates annotated over %.0f cycles, %.1f%% of registers" \
  [dict get $counts ports] $matched [dict get $counts gates] $cycles $share]
if {$share < 90.0} {
  puts [format "power: only %.1f%% of the top's registers found in the activity" $share]
  exit 1
}

# Take the tiles' and SRAMs' views out of the total
# The SRAM view must carry no power, because each SRAM is counted at a fixed figure instead.
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set block [ord::get_db_block]
set view_power 0.0
set srams 0
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $::env(SRAM_MASTER) && $master ne "fcu_tile"} { continue }
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set view_power [expr {$view_power + $power}]
  if {$master eq "fcu_tile"} {
    lappend tiles [$inst getName]
  } else {
    incr srams
    if {$power != 0.0} {
      puts "power: SRAM [$inst getName] still has [expr {1e3 * $power}] mW from its view"
      exit 1
    }
  }
}
set cells_mw [expr {1e3 * ($total - $view_power)}]

# Add each tile's own power and the fixed SRAM figure
set file [open $::env(TILE_POWER)]
set tile_mw [dict create]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "worst,*" $line]} { continue }
  lassign [split $line ,] name power
  dict set tile_mw $name $power
}
close $file
set tiles_mw 0.0
foreach name $tiles {
  if {![dict exists $tile_mw $name]} {
    puts "power: no power for $name in $::env(TILE_POWER)"
    exit 1
  }
  set tiles_mw [expr {$tiles_mw + [dict get $tile_mw $name]}]
}
set sram_mw [expr {$srams * $::env(SRAM_MW)}]
set unit_mw [expr {$cells_mw + $sram_mw + $tiles_mw}]

set summary [open $reports_dir/fcu_power_$corner.txt w]
puts $summary "# part, count, mW"
puts $summary [format "top cells,1,%.4f" $cells_mw]
puts $summary [format "SRAMs,%d,%.4f" $srams $sram_mw]
puts $summary [format "tiles,%d,%.4f" [llength $tiles] $tiles_mw]
puts $summary [format "unit,1,%.4f" $unit_mw]
close $summary
report_power > $reports_dir/fcu_power_$corner.rpt
puts [format "power: unit %.2f mW at %s: top cells %.2f, %d SRAMs at %.1f, %d tiles %.2f" $unit_mw $corner \
  $cells_mw $srams $::env(SRAM_MW) [llength $tiles] $tiles_mw]
