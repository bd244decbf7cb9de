# Tile abstract LEF

source [file dirname [info script]]/setup.tcl
read_db $::env(ABSTRACT_SOURCE)

# Block every layer up to M5 over the whole tile, so the unit routes across on M6 and M7 only
file mkdir $results_dir/abstract
write_abstract_lef -bloat_occupied_layers $results_dir/abstract/fcu_tile.lef
puts "fcu_tile: abstract LEF from $::env(ABSTRACT_SOURCE)"
