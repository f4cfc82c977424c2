# each lane's link pins beside it on the west edge
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lindex $lane_rows $lane] low high
  set names [lmap port [get_ports "lnk${lane}_*"] { get_name $port }]
  set_io_pin_constraint -pin_names $names -region left:[format %.3f-%.3f $low $high]
}

# outputs east, X beside lanes 0 to 3 and Y beside lanes 4 to 7
set_io_pin_constraint -pin_names [lmap port [get_ports outx_*] { get_name $port }] \
  -region right:[format %.3f-%.3f $middle [expr {$core_space + $core_height}]]
set_io_pin_constraint -pin_names [lmap port [get_ports outy_*] { get_name $port }] \
  -region right:[format %.3f-%.3f $core_space $middle]

# clocks, resets, test and AHB north, over the east column; scan chains south
set north {}
foreach pattern $north_pins {
  foreach port [get_ports $pattern] { lappend north [get_name $port] }
}
set_io_pin_constraint -pin_names [lsort -unique $north] -region top:[format %.3f-%.3f $lane_east [expr {$core_space + $core_width}]]
set south {}
foreach pattern $south_pins {
  foreach port [get_ports $pattern] { lappend south [get_name $port] }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer -ver_layers M5
