# Static drop of the unit at the margin load

# Stop without the workload's activity, which make power-tile, power-fcu and ir-maps pass
foreach name {FLOW_SCRIPTS ACTIVITY_SAIF ACTIVITY_SCOPE} {
  if {![info exists ::env($name)]} {
    puts "ir: $name not given, no workload activity to analyse"
    exit 1
  }
}

source $::env(FLOW_SCRIPTS)/activity.tcl
source $::env(FLOW_SCRIPTS)/drop_map.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
file mkdir $reports_dir
read_db $::env(FCU_DB)

# Read the typical corner, where the drop is judged, the SRAM without power and the tile's view
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $::env(SRAM_POWER_LIB)
read_liberty $::env(TILE_LIB)
read_sdc $::env(FCU_SDC_FILE)
if {[info exists ::env(FCU_SPEF)] && $::env(FCU_SPEF) ne ""} {
  read_spef $::env(FCU_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Give M8 and M9 the sheet resistance of M7
# The kit states none for them, and sign-off then takes the value of the layer below, so the
# map must do the same to agree with it.
set tech [ord::get_db_tech]
set sheet [[$tech findLayer M7] getResistance]
if {$sheet <= 0.0} {
  puts "ir: M7 has no resistance in $::env(FCU_DB)"
  exit 1
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet
}
puts [format "ir: M7, M8 and M9 at %.3f ohm a square" $sheet]

# Annotate the top's own cells with the workload
set nets [saif_nets $::env(ACTIVITY_SAIF) $::env(ACTIVITY_SCOPE)]
set counts [annotate_activity $nets [expr {[lindex [dict get $nets clk] 2] / 2.0}]]
puts "ir: [dict get $counts registers] registers and [dict get $counts gates] clock gates of the top annotated"

# Read each tile instance's power
set file [open $::env(TILE_POWER)]
set tile_mw [dict create]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "worst,*" $line]} { continue }
  lassign [split $line ,] name power
  dict set tile_mw $name $power
}
close $file

# Load every instance at the margin: cells from the workload, each SRAM at its fixed figure, and
# each tile at its own power
set margin $::env(IR_MARGIN)
set sram_mw $::env(SRAM_MW)
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_mw 0.0
set tiles_mw 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $::env(SRAM_MASTER)} {
    lappend srams $name
    set_pdnsim_inst_power -inst $name -power [expr {$margin * $sram_mw * 1e-3}]
  } elseif {$master eq "fcu_tile"} {
    if {![dict exists $tile_mw $name]} {
      puts "ir: no power for $name in $::env(TILE_POWER)"
      exit 1
    }
    set power [dict get $tile_mw $name]
    set tiles_mw [expr {$tiles_mw + $power}]
    set_pdnsim_inst_power -inst $name -power [expr {$margin * $power * 1e-3}]
  } elseif {![[$inst getMaster] isBlock]} {
    set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
    if {$power > 0.0} {
      set_pdnsim_inst_power -inst $name -power [expr {$margin * $power}]
      set cell_mw [expr {$cell_mw + 1e3 * $power}]
    }
  }
}
set total_mw [expr {$cell_mw + [llength $srams] * $sram_mw + $tiles_mw}]
puts [format "ir: workload power %.1f mW (top cells %.1f, %d SRAMs at %.1f, tiles %.1f), analysed at %.2f times, %.1f mW" \
  $total_mw $cell_mw [llength $srams] $sram_mw $tiles_mw $margin [expr {$margin * $total_mw}]]

# Feed each rail only at its bumps
# Every bump of the map stands on the rail's M9 straps under its pad, at three points a third of
# the pad apart along each strap. Each point is a square as wide as its strap, which is how
# sign-off reads a feed point on a wire.
set file [open $::env(BUMP_MAP)]
set bumps [dict create VDD {} VSS {}]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "net,*" $line]} { continue }
  lassign [split $line ,] net x y pad
  dict lappend bumps $net [list $x $y $pad]
}
close $file
set supply $::env(SUPPLY_VOLTAGE)
foreach net {VDD VSS} {
  if {[llength [dict get $bumps $net]] == 0} {
    puts "ir: no $net bumps in $::env(BUMP_MAP)"
    exit 1
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box getDX]) / $dbu}]]
      }
    }
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $reports_dir/$net.vsrc w]
  set points 0
  foreach bump [dict get $bumps $net] {
    lassign $bump x y pad
    set half [expr {$pad / 2.0}]
    foreach strap [lsort -unique $straps] {
      lassign $strap center strap_width
      if {abs($center - $x) > $half} { continue }
      foreach offset [list [expr {-$half / 1.5}] 0.0 [expr {$half / 1.5}]] {
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $center [expr {$y + $offset}] $strap_width $volts]
        incr points
      }
    }
  }
  close $vsrc
  puts [format "ir: %s fed at %d points under %d bumps" $net $points [llength [dict get $bumps $net]]]
  if {$points == 0} {
    puts "ir: no M9 strap of $net under its bumps"
    exit 1
  }
}

# Solve each rail and map its drop
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
# Shade against the level's share at the margin load, its locked limit times the margin
set limit_pct [expr {$::env(IR_LIMIT_PCT) * $margin}]
set summary [open $reports_dir/ir_fcu.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports_dir/$net.vsrc -voltage_file $reports_dir/ir_fcu_$net.csv
  set reference [expr {$net eq "VDD" ? $supply : 0.0}]
  lassign [drop_map $reports_dir/ir_fcu_$net.csv $reference $width $height 2.0 \
    [expr {$limit_pct / 100.0 * $supply}] $reports_dir/ir_fcu_${net}_map.csv $reports_dir/ir_fcu_$net.png] worst where
  set line [format "fcu %s %.3f mV %.3f%% at %s" $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply}] $where]
  puts "ir: $line"
  puts $summary $line
}
puts $summary [format "# %s, workload %.2f mW, margin %.2f, supply %.3f V" $::env(FCU_DB) $total_mw $margin $supply]
close $summary
