# matched delay on the Gray block count: a fixed chain of buffers ahead of each first synchronizer stage,
# which makes up for the core clock's spine in the top (Block count)
set block [ord::get_db_block]
set chained 0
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

  # the count register in its own flavour: an RVT clock-to-output grows by twice its FF value at SS, far more than the spine
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $data]] -filter "direction == output"]]
  if {[string match INV* [get_property $driver ref_name]]} {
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
  set box [[$block findITerm $data] getBBox]
  set x [ord::dbu_to_microns [expr {[$box xMin] - 2 * [ord::microns_to_dbu 0.054]}]]
  set y [ord::dbu_to_microns [$box yMin]]

  # the fixed mux is released while its input is rebuffered, since no cell can be inserted at its pins
  if {$mux ne "NULL"} { $mux setDoNotTouch 0 }
  for {set link 0} {$link < $count_delay_length} {incr link} {
    set name count_delay_${bit}_$link
    insert_buffer -buffer_cell $count_delay_cell -load_pins $data -buffer_name $name -net_name ${name}_net \
      -location [list $x $y]
    incr chained
  }
  set trim 0
  foreach cell [expr {[info exists count_delay_trim] ? $count_delay_trim : {}}] {
    set name count_delay_${bit}_trim[incr trim]
    insert_buffer -buffer_cell $cell -load_pins $data -buffer_name $name -net_name ${name}_net -location [list $x $y]
    incr chained
  }
  if {$mux ne "NULL"} { $mux setDoNotTouch 1 }
}
detailed_placement
set chain_cells [get_cells count_delay_*]
if {[llength $chain_cells] != $chained} { error "count delay: [llength $chain_cells] cells, [expr {$chained}] inserted" }
set_dont_touch $chain_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $chain_cells -filter "direction == output"]]
puts "count delay: $count_delay_length $count_delay_cell on each of the three count bits"
