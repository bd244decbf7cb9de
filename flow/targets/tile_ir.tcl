# Static drop of the tile at the margin load

source $::env(FLOW_SCRIPTS)/activity.tcl
source $::env(FLOW_SCRIPTS)/drop_map.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
file mkdir $reports_dir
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
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Take the busiest tile instance of the workload
set file [open $::env(TILE_POWER)]
set tile {}
while {[gets $file line] >= 0} {
  if {[string match "worst,*" $line]} {
    set tile [lindex [split $line ,] 1]
  }
}
close $file
if {$tile eq ""} {
  puts "ir: no busiest tile in $::env(TILE_POWER)"
  exit 1
}
set nets [saif_nets $::env(ACTIVITY_SAIF) $::env(ACTIVITY_SCOPE)/$tile]
annotate_activity $nets [expr {[lindex [dict get $nets clk] 2] / 2.0}]

# Load every cell at the margin
set margin $::env(IR_MARGIN)
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total_mw 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  if {$power > 0.0} {
    set_pdnsim_inst_power -inst $name -power [expr {$margin * $power}]
    set total_mw [expr {$total_mw + 1e3 * $power}]
  }
}
puts [format "ir: %s on the workload %.2f mW, analysed at %.2f times, %.2f mW" $tile $total_mw $margin \
  [expr {$margin * $total_mw}]]

# Feed each rail at its supply pins
# The tile's M5 straps are its pins, and the unit's M6 straps of the same rail cross them every
# FEED_PITCH um, so each strap is fed at that pitch along its length.
set pitch $::env(FEED_PITCH)
set supply $::env(SUPPLY_VOLTAGE)
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $reports_dir/$net.vsrc w]
  set points 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      for {set y [expr {$low + $pitch / 2.0}]} {$y < $high} {set y [expr {$y + $pitch}]} {
        puts $vsrc [format "%.3f, %.3f, 0.2, %.3f" $x $y $volts]
        incr points
      }
    }
  }
  close $vsrc
  puts "ir: $net fed at $points points on its M5 pins"
  if {$points == 0} {
    puts "ir: no M5 pin of $net"
    exit 1
  }
}

# Solve each rail and map its drop
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
# Shade against the level's share at the margin load, its locked limit times the margin
set limit_pct [expr {$::env(IR_LIMIT_PCT) * $margin}]
set summary [open $reports_dir/ir_fcu_tile.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports_dir/$net.vsrc -voltage_file $reports_dir/ir_fcu_tile_$net.csv
  set reference [expr {$net eq "VDD" ? $supply : 0.0}]
  lassign [drop_map $reports_dir/ir_fcu_tile_$net.csv $reference $width $height 0.5 \
    [expr {$limit_pct / 100.0 * $supply}] $reports_dir/ir_fcu_tile_${net}_map.csv \
    $reports_dir/ir_fcu_tile_$net.png] worst where
  set line [format "fcu_tile %s %.3f mV %.3f%% at %s" $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $where]
  puts "ir: $line"
  puts $summary $line
}
puts $summary [format "# %s, %s, workload %.2f mW, margin %.2f, supply %.3f V" $::env(TILE_PLACED) $tile \
  $total_mw $margin $supply]
close $summary
