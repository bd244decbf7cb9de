# Synthesis with gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports
puts "synth: $top into $netlist"

# Read cells, macros and wires
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
read_lef [setting SYNTH_LEFS]
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS 4]

# Read sources
set blackboxes [setting SYNTH_BLACKBOXES]
set options {}
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl -top $top -include rtl {*}$options [setting SYNTH_SOURCES]

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price leakage of the faster thresholds, which sets how much SLVT the netlist takes
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# Read constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Leave 5% more late derate than placement uses, for what legalization and the tree lose
set_timing_derate -late [expr {1.0 + [setting SYNTH_LATE_DERATE 0.10]}]

# Synthesize
synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

# Write netlist and reports
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv

# Report the threshold mix, whose SLVT share the specification bounds
set counts [dict create L 0 R 0 SL 0]
set total 0
set stat [open $reports/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
    if {[regexp {^\s+([0-9]+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavor]} {
        dict incr counts $flavor $count
        incr total $count
    }
}
close $stat
dict for {flavor count} $counts {
    puts [format "synth: %-2s %6d cells  %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts "synth: done"
