proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# ports matching north on the top edge, those matching south on the bottom
proc place_pins_north_south {north south horizontal vertical} {
  set_io_pin_constraint -pin_names [port_names $north] -region top:*
  set_io_pin_constraint -pin_names [port_names $south] -region bottom:*
  place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 2
}
