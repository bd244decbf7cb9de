# Cell models for netlist simulation

# Usage: tclsh cell_models.tcl KIT_MODEL_DIR OUTPUT
lassign $argv model_dir output
set flavours {R L SL}

# Give flops and latches a clock-to-output delay
# The kit's models switch in zero time, and a clock that passes a clock gate or a tree
# buffer arrives some delta cycles late. A 10 ps output delay keeps every flop from seeing
# the new value of a flop clocked at the same edge.
set output_delay 0.01

set sources [lsort [glob -directory $model_dir asap7sc7p5t_*.v]]
lappend sources [file join $model_dir empty.v]

set primitives [dict create]
set modules {}
foreach source $sources {
  set handle [open $source]
  set block {}
  set kind {}
  while {[gets $handle line] >= 0} {
    if {$kind eq {}} {
      if {[regexp {^primitive\s+(\w+)} $line -> name]} {
        set kind primitive
        set block [list $line]
      } elseif {[regexp {^module\s+(\w+)} $line -> name]} {
        set kind module
        set block [list $line]
      }
      continue
    }
    lappend block $line
    if {$kind eq "primitive" && [regexp {^endprimitive} $line]} {
      if {![dict exists $primitives $name]} {
        dict set primitives $name [join $block \n]
      }
      set kind {}
    } elseif {$kind eq "module" && [regexp {^endmodule} $line]} {
      lappend modules $name [join $block \n]
      set kind {}
    }
  }
  close $handle
}
if {[llength $modules] == 0} {
  puts stderr "cell models: no module found in $model_dir"
  exit 1
}

# Write the primitives once and every cell in each threshold flavour
set out [open $output w]
puts $out "`timescale 1ns/10ps"
dict for {name text} $primitives {
  puts $out $text\n
}
set written 0
set delayed 0
foreach {name text} $modules {
  if {[regsub {(\n\s*buf) (\(QN?, int_fwire_IQN?\);)} $text "\\1 #$output_delay \\2" text]} {
    incr delayed
  }
  foreach flavour $flavours {
    if {[regexp {_ASAP7_75t_R$} $name]} {
      regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" copy
    } elseif {$flavour eq "R"} {
      set copy $text
    } else {
      continue
    }
    puts $out "`celldefine\n$copy\n`endcelldefine\n"
    incr written
  }
}
close $out
puts "cell models: $written cells ([expr {$delayed * 3}] with an output delay), [dict size $primitives] primitives, in $output"
