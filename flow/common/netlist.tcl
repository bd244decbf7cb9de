# Netlist from a placed database

read_db $::env(PLACED_DB)

# Write the logic cells only
# Taps and end caps carry no function and no pins, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $::env(PLACED_DB)"
