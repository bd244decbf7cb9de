# Netlist with fill, taps and supplies

read_db $::env(HANDOFF_DB)

# Write every instance with its supply pins, for layout against schematic at the chip
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
set cells [llength [[ord::get_db_block] getInsts]]
puts "handoff: $::env(HANDOFF_NETLIST) holds $cells instances of $::env(HANDOFF_DB)"
