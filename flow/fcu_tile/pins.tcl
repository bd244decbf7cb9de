# Tile pin sides

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Lanes enter on the west edge and outputs leave on the east edge, level with the unit's own
set_io_pin_constraint -pin_names [port_names {lane_valid* lane_id* lane_ready}] -region left:*
set_io_pin_constraint -pin_names [port_names {out_valid* out_id* out_offset* out_ready}] -region right:*

# Visited port, control and scan face the spine on the south edge
set south [port_names {req_* credit_return* rsp_* cfg_* lane_stop tile_clear tile_idle count_* \
  rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region bottom:*
