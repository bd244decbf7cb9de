# Unit views and corners

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}
set corner [lindex $corners 0]
set_thread_count $::env(THREADS)
file mkdir $reports_dir

# Read technology, cells, SRAM and tile abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)

# Tile timing view of a corner
# A stage may name one view for its only corner (TILE_LIB) or one for each (TILE_LIB_SS and so on).
proc tile_view {lib_corner} {
  if {[info exists ::env(TILE_LIB_$lib_corner)]} { return $::env(TILE_LIB_$lib_corner) }
  if {[llength $::corners] == 1 && [info exists ::env(TILE_LIB)]} { return $::env(TILE_LIB) }
  error "fcu: no tile timing view for corner $lib_corner"
}

# Read each corner for every threshold flavour
# Stages that repair hold load the slow and the fast corner together. The SRAM has a typical
# view only, which serves every corner under the constraints' derate.
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $lib_corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $lib_dir/fakeregfile_128x64.lib
  read_liberty {*}$corner_option [tile_view $lib_corner]
}

# Keep repair off weak, scan, gate and unpaired flop cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Use the platform's wire values for estimates
source $platform_dir/setRC.tcl

# Worst setup, TNS and worst hold at each corner, as one line
proc stage_summary {stage} {
  set hold {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable text [list report_checks -path_delay min -scene $name -format end -group_path_count 1 \
      -digits 1]
    if {![regexp -line {^\S+.*\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $text -> slack]} {
      error "fcu: unparsed hold report at $name: $text"
    }
    lappend hold "$name $slack"
  }
  return [format "%s at %s, WNS %.1f ps, TNS %.1f ps, worst hold %s ps" $stage [join $::corners /] \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [join $hold {, }]]
}

# Tile's clock tree path of one kind (min or max) from its timing view of a corner
# A table over the input slew is read at 20 ps, about the slew that the trunk gives the pin.
proc tile_tree_path {lib_corner kind} {
  set view [open [tile_view $lib_corner]]
  set text [read $view]
  close $view
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([-0-9.,]+)"\)} $kind]
  if {![regexp $pattern $text -> template values]} {
    error "fcu: the tile timing view of $lib_corner gives no ${kind}_clock_tree_path"
  }
  set values [split $values ,]
  if {$template eq "scalar"} { return [lindex $values 0] }
  set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([-0-9.,]+)"\)} $template]
  if {![regexp $pattern $text -> slews]} { error "fcu: no slew index for $template in the tile view of $lib_corner" }
  set slews [split $slews ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$high >= 20.0} {
      set share [expr {(20.0 - $low) / ($high - $low)}]
      return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    }
  }
  return [lindex $values end]
}
