# matched delay on the Gray block count: a fixed chain of buffers ahead of each first synchronizer stage,
# which makes up for the core clock's spine in the top (Block count)
set block [ord::get_db_block]
set chained 0
set count_lines {}
set clock_pins {}
set stages {}
if {[llength [lsearch -all -glob $count_delay_cells INV*]] % 2} { error "count delay: an odd number of inverters in the chain" }
# the cell that drives a pin, in the database (the layout tool numbers the names of inserted buffers)
proc data_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set stage [get_cells -filter "ref_name =~ *DFF*" "u_block_sync.u_count_sync.stage\\\[0\\\]\\\[$bit\\\]*"]
  if {[llength $stage] != 1} { error "count delay: no single first stage for bit $bit" }
  set data [get_full_name [get_pins -of_objects $stage -filter "lib_pin_name == D"]]

  # the delay goes ahead of the functional input of the stage's scan mux
  set mux [$block findInst "[get_full_name $stage]_scan_mux"]
  if {$mux ne "NULL"} {
    if {[[[$block findITerm $data] getNet] getName] ne [[[$mux findITerm Y] getNet] getName]} {
      error "count delay: the scan mux of bit $bit does not drive its first stage"
    }
    set data "[$mux getName]/A1"
  }

  unset -nocomplain inverter
  # the count register in its own flavour: an RVT clock-to-output grows by twice its FF value at SS, far more than the spine
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $data]] -filter "direction == output"]]
  if {[string match INV* [get_property $driver ref_name]]} {
    set inverter [$block findInst [get_full_name $driver]]
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  }
  if {![string match u_link_rx.block_count_gray* [get_full_name $driver]]} {
    error "count delay: bit $bit comes from [get_full_name $driver], not from the count register"
  }
  set register [$block findInst [get_full_name $driver]]
  set flavour [[ord::get_db] findMaster [regsub {_(R|L|SL)$} [[$register getMaster] getName] _$count_register_vt]]
  $register swapMaster $flavour
  set_dont_touch $driver
  set line [list $register]
  set box [[$block findITerm $data] getBBox]
  set x [ord::dbu_to_microns [expr {[$box xMin] - 2 * [ord::microns_to_dbu 0.054]}]]
  set y [ord::dbu_to_microns [$box yMin]]

  set chain {}
  # the fixed mux is released while its input is rebuffered, since no cell can be inserted at its pins
  if {$mux ne "NULL"} { $mux setDoNotTouch 0 }
  # each cell goes in as a buffer ahead of the mux, so the first in the list ends next to the inverter; the
  # inverters of the list are the buffers of their places swapped, in pairs, which keeps the count's polarity
  set link 0
  foreach cell $count_delay_cells {
    set name count_delay_${bit}_$link
    insert_buffer -buffer_cell $count_delay_cell -load_pins $data -buffer_name $name -net_name ${name}_net \
      -location [list $x $y]
    set inst [data_driver $data]
    if {$cell ne $count_delay_cell} { $inst swapMaster [[ord::get_db] findMaster $cell] }
    lappend chain $inst
    incr link
    incr chained
  }
  if {$mux ne "NULL"} { $mux setDoNotTouch 1 }

  # the inverter behind the register is a strong SLVT one, and the scan mux and the first stage are SLVT too:
  # the weak RVT cells put 23 ps more on the path at SS than at FF, and took 9 ps of crosstalk at SS
  if {[info exists inverter]} {
    $inverter swapMaster [[ord::get_db] findMaster $count_inverter_cell]
    set_dont_touch [get_cells [$inverter getName]]
    lappend line $inverter
  }
  lappend line {*}$chain
  set stage_inst [$block findInst [get_full_name $stage]]
  if {$mux ne "NULL"} {
    $mux setDoNotTouch 0
    $mux swapMaster [[ord::get_db] findMaster $count_mux_cell]
    $mux setDoNotTouch 1
    lappend line $mux
  }
  $stage_inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L|SL)$} [[$stage_inst getMaster] getName] _$count_register_vt]]
  lappend stages $stage
  lappend clock_pins [get_full_name [get_pins -of_objects $stage -filter "lib_pin_name == CLK"]]
  lappend line $stage_inst
  lappend count_lines $line
}

# Each bit's path is laid out as a line of abutted cells, in rows that turn at the ends of the free span
# like a snake: the crosstalk reading charges a net by its share of wire against pin load, whatever its
# neighbours, so the shortest nets are what makes the decision stand still (Block count).
source flow/count_line.tcl
count_line_place $count_lines

# The first stages take their core clock from the lane's tree count_clock_tap_levels buffers above their leaf,
# through a chain of cells that slow down at SS more than the chain of the count does, in place of the tree's
# lower levels: the longer count chain that balances them takes the corner spread down (Block count), and
# their clock stays near the other leaves' arrival, inside the core clock's skew.
set n 0
foreach cell $count_clock_delay_cells {
  set name count_delay_clock_[incr n]
  set box [[$block findITerm [lindex $clock_pins 1]] getBBox]
  insert_buffer -buffer_cell $cell -load_pins $clock_pins -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] + [ord::microns_to_dbu 0.27]}]]]
  incr chained
}
if {$n} {
  set first [[data_driver [lindex $clock_pins 0]] getName]
  for {set i 1} {$i < $n} {incr i} {
    set first [[data_driver [get_full_name [get_pins -of_objects [get_cells $first] -filter "direction == input"]]] getName]
  }
  set input [[$block findInst $first] findITerm A]
  set tap [$input getNet]
  for {set level 0} {$level < $count_clock_tap_levels} {incr level} {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL"} { error "count delay: the clock net [$tap getName] has no driver" }
    set tap [[[$driver getInst] findITerm A] getNet]
    if {$tap eq "NULL"} { error "count delay: the clock tree above [[$driver getInst] getName] has no buffer input A" }
  }
  $input disconnect
  $input connect $tap
  puts "count delay: the first stages' clock chain starts on [$tap getName], $count_clock_tap_levels levels above their leaf"
}
set_dont_touch $stages
# the nets between the count register's inverter and the first stage stay as laid out: hold repair of the
# scan hop into a first stage put its buffer behind the scan mux, 25 ps into the count path of one bit
foreach line $count_lines {
  foreach inst [lrange $line 1 end-1] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
  }
}
detailed_placement
set chain_cells [get_cells count_delay_*]
foreach inst [concat {*}$count_lines] {
  if {[$inst getPlacementStatus] ne "FIRM"} { error "count delay: [$inst getName] left its line" }
}
if {[llength $chain_cells] != $chained} { error "count delay: [llength $chain_cells] cells, [expr {$chained}] inserted" }
set_dont_touch $chain_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $chain_cells -filter "direction == output"]]
puts "count delay: [llength $count_delay_cells] cells on each of the three count bits ($count_delay_cells),\
  [llength $count_clock_delay_cells] on their first stages' clock"
