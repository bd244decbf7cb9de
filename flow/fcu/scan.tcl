# Scan flops for the unit's own registers

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_domain.tcl
read_db $results_dir/3_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of the same drive and flavour
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} { continue }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Stop on any flop that has no scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts "fcu: no scan twin for [$inst getName] ($master)"
    incr plain
  }
}
puts "fcu: $swapped flops swapped to scan flops"
if {$plain > 0} { error "fcu: $plain registers left without scan" }

# Count the scan flops of each clock, since each clock gets chains of its own
set domains [dict create clk 0 reg_clk 0]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set domain [clock_domain $inst]
  if {![dict exists $domains $domain]} { error "fcu: [$inst getName] is clocked from '$domain', not clk or reg_clk" }
  dict incr domains $domain
}
puts "fcu: scan flops by clock: $domains"

write_db $results_dir/4_scan.odb
write_def $results_dir/4_scan.def
