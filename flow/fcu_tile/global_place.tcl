# Tile global placement

source [file dirname [info script]]/setup.tcl
read_db $results_dir/4_scan.odb
read_sdc $::env(SDC_FILE)

# Route the tile on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5

# Place for timing and routability around the fixed pins
# The pins are placed at the floorplan, so the placer is not told to skip them, which would also
# turn off its timing and routability aims. A target density above the scan netlist's fill leaves
# room for repair buffers between cells.
global_placement -timing_driven -routability_driven -density 0.72

write_db $results_dir/5_1_global.odb
write_def $results_dir/5_1_global.def
