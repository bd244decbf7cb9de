# Workload activity on a placed block

# Read the nets under one SAIF scope into a dictionary of path to {T0 T1 TC}
# Paths are relative to the scope, with '/' between levels and without the SAIF's escapes. The
# window's length in ps goes to saif_duration_ps.
proc saif_nets {file_name scope} {
  global saif_duration_ps
  set nets [dict create]
  set file [open $file_name]
  set path {}
  set kinds {}
  set scope_depth [llength [split $scope /]]
  set duration 0
  set unit_ps 1.0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $line -> scale unit]} {
      set unit_ps [expr {$scale * [dict get {fs 0.001 ps 1.0 ns 1000.0} $unit]}]
      continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path [string map {\\ {}} $name]
      lappend kinds instance
      continue
    }
    if {$line eq "(NET"} {
      lappend kinds net
      continue
    }
    if {$line eq ")"} {
      if {[lindex $kinds end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set kinds [lrange $kinds 0 end-1]
      continue
    }
    if {[regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name t0 t1 tc]} {
      if {[join [lrange $path 0 [expr {$scope_depth - 1}]] /] ne $scope} { continue }
      set relative [concat [lrange $path $scope_depth end] [list [string map {\\ {}} $name]]]
      dict set nets [join $relative /] [list $t0 $t1 $tc]
    }
  }
  close $file
  if {$duration == 0} {
    error "activity: no DURATION in $file_name"
  }
  set saif_duration_ps [expr {$duration * $unit_ps}]
  if {[dict size $nets] == 0} {
    error "activity: no nets under $scope in $file_name"
  }
  return $nets
}

# Annotate ports, registers and clock gates of the loaded block from one scope's nets
# Registers keep their RTL names in the netlist (name$_TYPE_), and clock gates keep the instance
# path of the RTL's gate cell, so each is matched by name. The power tool propagates activity
# through the combinational cells from these.
proc annotate_activity {nets cycles} {
  global activity_unmatched
  set activity_unmatched {}
  set block [ord::get_db_block]
  set counts [dict create ports 0 registers 0 gates 0 unmatched 0]

  # Top ports
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $nets $name]} { continue }
    lassign [dict get $nets $name] t0 t1 tc
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"} { continue }
    set_power_activity -input_ports $port -activity [expr {double($tc) / $cycles}] \
      -duty [expr {double($t1) / ($t0 + $t1)}]
    dict incr counts ports
  }

  # Register outputs and gated clocks
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $plain -> signal]} {
      set key [string map {. /} $signal]
      if {![dict exists $nets $key]} {
        dict incr counts unmatched
        lappend activity_unmatched $plain
        continue
      }
      lassign [dict get $nets $key] t0 t1 tc
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set pin_name [[$iterm getMTerm] getName]
        set high [expr {double($t1) / ($t0 + $t1)}]
        if {$pin_name eq "QN"} {
          set high [expr {1.0 - $high}]
        }
        set_power_activity -pins [sta::find_pin $name/$pin_name] -activity [expr {double($tc) / $cycles}] \
          -duty $high
      }
      dict incr counts registers
    } elseif {[string match ICG* [$master getName]]} {
      set key [string map {. /} $plain]/GCLK
      if {![dict exists $nets $key]} {
        dict incr counts unmatched
        lappend activity_unmatched $plain
        continue
      }
      lassign [dict get $nets $key] t0 t1 tc
      set_power_activity -pins [sta::find_pin $name/GCLK] -activity [expr {double($tc) / $cycles}] \
        -duty [expr {double($t1) / ($t0 + $t1)}]
      dict incr counts gates
    }
  }
  return $counts
}
