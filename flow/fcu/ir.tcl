# Static drop of the unit at the margin load

source [file dirname [info script]]/setup.tcl
read_db $results_dir/5_place.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take random lane data at full rate until the workload's activity is read
estimate_parasitics -placement
set_power_activity -input -activity 0.5

# Scale every load to 1.25 times its power, with each SRAM at 2.0 mW
set margin 1.25
set sram_mw 2.0
set scene [sta::cmd_scene]
set cell_mw 0.0
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend srams [$inst getName]
  } elseif {[$master getName] eq "fcu_tile"} {
    lappend tiles [$inst getName]
  } elseif {![$master isBlock]} {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    if {$power > 0.0} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$margin * $power}]
      set cell_mw [expr {$cell_mw + 1e3 * $power}]
    }
  }
}
foreach name $srams {
  set_pdnsim_inst_power -inst $name -power [expr {$margin * $sram_mw * 1e-3}]
}

# Take each tile's power from its own placed run at the same activity
set file [open $reports_dir/tile_power_mw.txt]
set tile_mw [string trim [read $file]]
close $file
foreach name $tiles {
  set_pdnsim_inst_power -inst $name -power [expr {$margin * $tile_mw * 1e-3}]
}
set total_mw [expr {$cell_mw + [llength $srams] * $sram_mw + [llength $tiles] * $tile_mw}]
puts [format "fcu: power %.1f mW: cells %.1f, SRAMs %d x %.1f, tiles %d x %.1f" \
  $total_mw $cell_mw [llength $srams] $sram_mw [llength $tiles] $tile_mw]
puts [format "fcu: analysed at %.2f times, %.1f mW" $margin [expr {$margin * $total_mw}]]

# Solve each rail from its bumps
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results_dir/bumps/$net.vsrc \
    -voltage_file $reports_dir/ir_$net.csv -error_file $reports_dir/ir_$net.errors
}

# Report the worst drop of each rail over the unit and over the spine
set spine_low 1e9
set spine_high -1e9
foreach name $srams {
  set bbox [[$block findInst $name] getBBox]
  set spine_low [expr {min($spine_low, double([$bbox yMin]) / $dbu)}]
  set spine_high [expr {max($spine_high, double([$bbox yMax]) / $dbu)}]
}
set supply $::env(SUPPLY_VOLTAGE)
set summary [open $reports_dir/ir_summary.txt w]
foreach net {VDD VSS} {
  set reference [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set worst_spine 0.0
  set where {}
  set file [open $reports_dir/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {abs($volts - $reference)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.1f, %.1f)" $name $x $y]
    }
    if {$y >= $spine_low && $y <= $spine_high && $drop > $worst_spine} {
      set worst_spine $drop
    }
  }
  close $file
  set line [format "fcu: %s drop %.2f mV (%.2f%%) worst, %.2f mV (%.2f%%) in the spine, worst %s" $net \
    [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] [expr {1e3 * $worst_spine}] \
    [expr {100 * $worst_spine / $supply}] $where]
  puts $line
  puts $summary $line
}
close $summary
