# Cell classes by stage

set level $::env(CELL_LEVEL)
set stages $::env(CELL_STAGES)

# Stop before reading anything if a stage database is missing
foreach {stage path} $stages {
  if {![file readable $path]} {
    error "cells: $level: no database for stage $stage at $path"
  }
}

# Name the class of a logic cell from its instance and master names
# Repair names every cell that it adds by its cause, and the cells of the scan database are the
# synthesized ones with their flops swapped one for one.
proc cell_class {name master synthesized} {
  switch -regexp -- $name {
    {^(input|output)[0-9]+$} { return port_buffer }
    {^(load_slew|max_length|wire)[0-9]+$} { return slew_length_buffer }
    {^(rebuffer|split|clone)[0-9]+$} { return setup_buffer }
    {^remap[0-9]+$} { return setup_rebuilt_logic }
    {^(clkbuf_|clkload|sram_clock_|clock_trunk_|clock_spine_)} { return clock_tree }
    {^hold(_port)?[0-9]*$} { return hold }
    {^scan_(out_buffer|link)} { return scan_link }
  }
  if {[dict exists $synthesized $name]} {
    return synthesized
  }
  if {[string match TIE* $master]} {
    return tie
  }
  return other
}

# Follow a hold cell through buffers and inverters to the kind of pin that it finally feeds
proc hold_sink_kind {inst} {
  set kinds {}
  set pins {}
  set queue [list $inst]
  for {set step 0} {$step < 64 && [llength $queue] > 0} {incr step} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$cell getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend kinds output_port
      lappend pins "output_port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set kind [expr {$master_name eq "fcu_tile" ? "tile_pin" : "macro_pin"}]
        lappend kinds $kind
        lappend pins "$kind [regsub {\[[0-9]+\]$} $pin {}]"
      } elseif {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend kinds scan_si
      } elseif {[regexp {^(SDF|DFF|DH|DL)} $master_name] && $pin eq "D"} {
        lappend kinds flop_d
      } elseif {[string match ICG* $master_name]} {
        lappend kinds clock_gate
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        lappend queue $load
      } else {
        lappend kinds logic
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} {
    return [list $kinds [lsort -unique $pins]]
  }
  if {[llength $kinds] == 0} {
    return [list none {}]
  }
  return [list mixed {}]
}

# Open the table of counts
set classes {synthesized tie port_buffer slew_length_buffer setup_buffer setup_rebuilt_logic clock_tree hold \
  scan_link other}
set hold_kinds {scan_si flop_d tile_pin macro_pin clock_gate output_port logic mixed none}
set csv [open $::env(CELL_CSV) w]
puts $csv "level,stage,item,count"

# Take the first stage, the scan database, as the synthesized netlist
# The scan step swaps flops one for one under their own names, so every cell of that database
# counts as synthesized, and later stages are compared with it by name.
set synthesized {}
set reference 1

foreach {stage path} $stages {
  ord::clear
  read_db $path
  set block [ord::get_db_block]

  # Count logic cells by class
  # Taps, fill, decaps and blocks carry no logic of their own and are left out.
  set counts [dict create]
  foreach class $classes {
    dict set counts $class 0
  }
  set masters [dict create]
  set resized 0
  set swapped 0
  set holds {}
  set strays {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH} \
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    set name [$inst getName]
    dict set masters $name $master_name
    if {$reference} {
      dict incr counts synthesized
      continue
    }
    set class [cell_class $name $master_name $synthesized]
    dict incr counts $class
    if {$class eq "synthesized" && [dict get $synthesized $name] ne $master_name} {
      set before [dict get $synthesized $name]
      if {[regsub {_ASAP7_75t_.*$} $before {}] eq [regsub {_ASAP7_75t_.*$} $master_name {}]} {
        incr swapped
      } else {
        incr resized
      }
    }
    if {$class eq "hold"} {
      lappend holds $inst
    }
    if {$class eq "other" && [llength $strays] < 5} {
      lappend strays "$name ($master_name)"
    }
  }

  if {$reference} {
    set synthesized $masters
    set reference 0
  }
  set total [dict size $masters]
  if {$total == 0} {
    error "cells: $level: no logic cells in $path"
  }
  set kept [dict get $counts synthesized]
  set removed [expr {[dict size $synthesized] - $kept}]
  puts "cells: $level $stage: $total logic cells ($path)"
  foreach class $classes {
    puts [format "cells: %s %s: %-20s %7d" $level $stage $class [dict get $counts $class]]
    puts $csv "$level,$stage,$class,[dict get $counts $class]"
  }
  puts "cells: $level $stage: synthesized cells resized $resized, threshold swapped $swapped, removed $removed"
  puts $csv "$level,$stage,total,$total"
  puts $csv "$level,$stage,synthesized_resized,$resized"
  puts $csv "$level,$stage,synthesized_threshold_swapped,$swapped"
  puts $csv "$level,$stage,synthesized_removed,$removed"
  if {[llength $strays] > 0} {
    puts "cells: $level $stage: unclassified cells such as [join $strays {, }]"
  }

  # Split the hold cells by the pins that they finally feed
  set kinds [dict create]
  foreach kind $hold_kinds {
    dict set kinds $kind 0
  }
  set block_pins [dict create]
  foreach inst $holds {
    lassign [hold_sink_kind $inst] kind pins
    dict incr kinds $kind
    foreach pin $pins {
      dict incr block_pins $pin
    }
  }
  set split {}
  foreach kind $hold_kinds {
    lappend split "$kind [dict get $kinds $kind]"
    puts $csv "$level,$stage,hold_to_$kind,[dict get $kinds $kind]"
  }
  puts "cells: $level $stage: hold cells by the pin fed: [join $split {, }]"

  # Name the tile, macro and port pins that hold cells sit ahead of
  foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $block_pins] {
    puts "cells: $level $stage: hold cells ahead of [lindex $pin 0] [lindex $pin 1]: $count"
    puts $csv "$level,$stage,hold_to_[join $pin _],$count"
  }
}
close $csv
puts "cells: $level: written to $::env(CELL_CSV)"
