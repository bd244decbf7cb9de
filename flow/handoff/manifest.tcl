# Hand-off manifest

# Arguments: hand-off folder, manifest to write
lassign $argv handoff_dir manifest_file
set run $::env(HANDOFF_RUN)
set commit $::env(HANDOFF_COMMIT)
set source_run $::env(HANDOFF_SOURCE_RUN)
set source_commit $::env(HANDOFF_SOURCE_COMMIT)

# Files of the hand-off: name, origin, and the checks that read it
# The origin is "final" for what the final stage wrote with the routed database, and "views" for
# what the view, GDS, constraints and hand-off steps wrote from it.
set entries {}
foreach {name origin readers} {
  fcu_tile/fcu_tile.gds          views        "signoff of fcu_tile (drc, lvs) and of fcu (macro GDS); make fcu-gds merges it"
  fcu_tile/fcu_tile.lef          views        "unit flow from floorplan to views; signoff of fcu (macros)"
  fcu_tile/fcu_tile.v            final        "make equiv-tile, scan-sim-tile, reset-sim, flat-timing"
  fcu_tile/fcu_tile_physical.v   views        "no check of the project"
  fcu_tile/fcu_tile.func.sdc     views        "make check-handoff-sdc"
  fcu_tile/fcu_tile.shift.sdc    views        "make check-handoff-sdc"
  fcu_tile/grid_report.txt       views        "no check of the project; the power notes quote it"
  fcu/fcu.gds                    views        "signoff of fcu (drc, lvs)"
  fcu/fcu.lef                    views        "no check of the project; its pins and bump ports are checked as it is written"
  fcu/fcu.v                      final        "make scan-sim-fcu, reset-sim, flat-timing"
  fcu/fcu_physical.v             views        "no check of the project"
  fcu/fcu.func.sdc               views        "make check-handoff-sdc"
  fcu/fcu.shift.sdc              views        "make check-handoff-sdc"
  fcu/grid_report.txt            views        "no check of the project; the power notes quote it"
  fcu/fcu_bumps.csv              views        "make check-fcu-bumps against signoff/fcu.bumps.toml, check-bump-table, ir-maps"
} {
  lappend entries $name $origin $readers
}
foreach corner {SS TT FF} {
  set tile_spef_readers [dict get {
    SS "make flat-timing; tile timing view SS"
    TT "tile timing view TT; make ir-maps"
    FF "make flat-timing; tile timing view FF"
  } $corner]
  set unit_spef_readers [dict get {
    SS "make check-fcu-lib, flat-timing, fcu-clock-report"
    TT "make check-fcu-lib, ir-maps"
    FF "make check-fcu-lib, flat-timing, fcu-clock-report"
  } $corner]
  lappend entries fcu_tile/fcu_tile_$corner.lib views "unit flow and views at $corner; signoff of fcu (macro timing)"
  lappend entries fcu_tile/fcu_tile_$corner.spef final $tile_spef_readers
  lappend entries fcu/fcu_$corner.lib views "make check-fcu-lib at $corner"
  lappend entries fcu/fcu_$corner.spef views $unit_spef_readers
}

# List each file with its size, checksum, run and commit
set missing {}
set lines {}
foreach {name origin readers} $entries {
  set path [file join $handoff_dir $name]
  if {![file isfile $path] || [file size $path] == 0} {
    lappend missing $name
    continue
  }
  set checksum [lindex [exec sha256sum $path] 0]
  switch $origin {
    final       { set made [list $source_run $source_commit] }
    views       { set made [list $run $commit] }
  }
  lappend lines [join [list $name [file size $path] $checksum {*}$made $readers] \t]
  puts "manifest: $name, [file size $path] bytes"
}
if {[llength $missing] > 0} {
  puts "manifest: FAIL, missing or empty: [join $missing {, }]"
  exit 1
}

# Write the manifest
set output [open $manifest_file w]
puts $output "# Cero-FCU hand-off, written by flow/handoff/manifest.tcl"
puts $output "# Views from run $run at commit $commit, routed databases from run $source_run at commit $source_commit"
puts $output [join {file bytes sha256 run commit "read by"} \t]
foreach line $lines {
  puts $output $line
}
close $output
puts "manifest: [llength $lines] files in $manifest_file"
