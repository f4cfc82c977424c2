# each lane's link pins straight west of the lane's own pins, so that every lane sees the same wires
set block [ord::get_db_block]
set link_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst u_lane$lane]
  lassign [$inst getLocation] lane_x lane_y
  foreach term [[$inst getMaster] getMTerms] {
    set name [$term getName]
    if {![string match lnk_* $name]} continue
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set y [ord::dbu_to_microns [expr {$lane_y + ([$box yMin] + [$box yMax]) / 2}]]
    set port [string replace $name 0 2 lnk$lane]
    place_pin -pin_name $port -layer $pin_layer -location [list 0 $y] \
      -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]] -force_to_die_boundary
    lappend link_pins $port
  }
}
if {[llength $link_pins] != 8 * 35} { error "placed [llength $link_pins] link pins, not [expr {8 * 35}]" }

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
