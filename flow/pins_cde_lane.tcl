# link pins west, all others east
set west {}
set east {}
foreach port [get_ports *] {
  set name [get_name $port]
  set side east
  foreach pattern $west_pins {
    if {[string match $pattern $name]} { set side west }
  }
  lappend $side $name
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layer -ver_layers M5
