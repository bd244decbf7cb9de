# Tile power on the workload

# Stop without the workload's activity, which make power-tile, power-fcu and ir-maps pass
foreach name {FLOW_SCRIPTS ACTIVITY_SAIF ACTIVITY_SCOPE} {
  if {![info exists ::env($name)]} {
    puts "power: $name not given, no workload activity to analyse"
    exit 1
  }
}

source $::env(FLOW_SCRIPTS)/activity.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
file mkdir $reports_dir
read_db $::env(TILE_PLACED)

# Read the corner for every threshold flavour
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_sdc $::env(TILE_SDC_FILE)

# Take extracted parasitics where the stage has them, else placement estimates
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
  set parasitics "extracted $::env(TILE_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "power: $::env(TILE_PLACED) at $corner, $parasitics"

# Annotate each tile instance of the workload in turn
set summary [open $reports_dir/tile_power_$corner.txt w]
puts $summary "# tile instance, total mW, internal mW, switching mW, leakage mW, registers matched"
set worst_mw 0.0
set worst_tile {}
foreach tile $::env(TILE_INSTANCES) {
  set nets [saif_nets $::env(ACTIVITY_SAIF) $::env(ACTIVITY_SCOPE)/$tile]
  set cycles [expr {[lindex [dict get $nets clk] 2] / 2.0}]
  set counts [annotate_activity $nets $cycles]
  set matched [dict get $counts registers]
  set share [expr {100.0 * $matched / ($matched + [dict get $counts unmatched])}]
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  puts [format "power: %s %.3f mW (internal %.3f, switching %.3f, leakage %.3f) over %.0f cycles, %d ports, %d registers and %d clock gates annotated, %.1f%% of registers" \
    $tile [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
    $cycles [dict get $counts ports] $matched [dict get $counts gates] $share]
  puts $summary [format "%s,%.4f,%.4f,%.4f,%.4f,%.1f" $tile [expr {1e3 * $total}] [expr {1e3 * $internal}] \
    [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $share]

  # Stop when the netlist has lost the RTL's register names
  # Below this share the power would rest mostly on propagated defaults, not on the workload.
  if {$share < 90.0} {
    puts [format "power: only %.1f%% of the registers of %s found in the activity" $share $tile]
    exit 1
  }
  if {1e3 * $total > $worst_mw} {
    set worst_mw [expr {1e3 * $total}]
    set worst_tile $tile
  }
}
puts $summary [format "worst,%s,%.4f" $worst_tile $worst_mw]
close $summary

# Keep the tool's own report of the busiest tile
set nets [saif_nets $::env(ACTIVITY_SAIF) $::env(ACTIVITY_SCOPE)/$worst_tile]
annotate_activity $nets [expr {[lindex [dict get $nets clk] 2] / 2.0}]
report_power > $reports_dir/tile_power_$corner.rpt
puts [format "power: busiest tile %s, %.3f mW at %s" $worst_tile $worst_mw $corner]
