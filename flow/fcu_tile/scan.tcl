# Tile scan flops

source [file dirname [info script]]/setup.tcl
read_db $results_dir/3_pdn.odb
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for the scan flop of the same size and threshold
# odb can't swap to a master with other pins, so each flop is rebuilt under its own name with
# its nets, and its scan enable joins scan_en. Scan inputs are joined by the stitch after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Stop on any register that has no scan twin or lost its clock or data
set faults 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DH* $name] || [string match DL* $name]} {
    puts "fcu_tile: no scan twin for [$inst getName] ($name)"
    incr faults
  }
  if {[string match SDF* $name]} {
    foreach pin {CLK D SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        puts "fcu_tile: [$inst getName] has no net on $pin"
        incr faults
      }
    }
  }
}
if {$faults > 0} {
  error "fcu_tile: $faults faults in the scan swap"
}
puts "fcu_tile: $swapped flops swapped to scan flops"

# Report the fill with scan flops, which sets the outline
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "fcu_tile: cells with scan flops %.1f um2, utilization %.1f%%" $cell_area \
  [expr {100.0 * $cell_area / $core_area}]]

write_db $results_dir/4_scan.odb
write_def $results_dir/4_scan.def
