# Parasitics estimated from a placed database

read_db $::env(PLACED_DB)

# Read the cells, which also set the units of the wire values
foreach library $::env(SPEF_LIBS) {
  read_liberty $library
}

# Estimate every net from the platform's wire values
# This stands in for extraction until a routed database exists.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
puts "parasitics: $::env(SPEF_FILE) estimated from $::env(PLACED_DB)"
