# Tile technology, cells and corners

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

# Read the layout tool's own settings
source $::env(PNR_SETTINGS)

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read each corner for every threshold flavour
# A stage that repairs hold loads the slow and the fast corner together, and every other stage
# one corner.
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
}

# Keep repair off weak, scan, gate and unpaired flop cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Use the platform's wire values for estimates
source $platform_dir/setRC.tcl
