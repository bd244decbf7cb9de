# Cell counts by threshold flavour

read_db $::env(COUNT_DB)
set block [ord::get_db_block]

# Count the logic cells and the blocks
# Taps, end caps, fill and decaps carry no logic and are left out.
set cells 0
set slvt 0
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr blocks $name
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set file [open $::env(COUNT_FILE) w]
puts $file "database,$::env(COUNT_DB)"
puts $file "cells,$cells"
puts $file "slvt,$slvt"
dict for {name count} $blocks {
  puts $file "block $name,$count"
}
close $file
puts "counts: $::env(COUNT_DB): $cells cells, $slvt SLVT, blocks: $blocks"
if {$cells == 0} {
  exit 1
}
