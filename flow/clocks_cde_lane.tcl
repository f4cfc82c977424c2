# link tree: one strong buffer for the capture flops, whose skew the link budget holds tightest,
# and a second branch for the write clocks of the input banks and the rest of the domain
set link_net [get_nets -of_objects [get_ports lnk_clk]]
set capture {}
set rest {}
foreach pin [get_pins -of_objects $link_net -filter "direction == input"] {
  if {[regexp $capture_flops [get_full_name $pin]]} {
    lappend capture $pin
  } else {
    lappend rest $pin
  }
}

# the falling-edge frame flop sits behind the domain's shared inverter: it gets an inverter of its own on the capture net
set inverted [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects \
  [get_cells -of_objects $rest -filter "ref_name =~ INV*"] -filter "direction == output"]] -filter "direction == input"]
set capture_inverted {}
foreach pin $inverted {
  if {[regexp $capture_flops [get_full_name $pin]]} { lappend capture_inverted $pin }
}

proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

insert_buffer -buffer_cell $link_capture_buffer -load_pins $capture \
  -location [centre $capture] -buffer_name link_capture -net_name link_capture
set capture_net [get_full_name [get_nets -of_objects [lindex $capture 0]]]
if {[llength $capture_inverted]} {
  set block [ord::get_db_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $link_capture_inverter] link_capture_inverter]
  set inverted_net [odb::dbNet_create $block link_capture_inverted]
  [$inverter findITerm A] connect [$block findNet $capture_net]
  [$inverter findITerm Y] connect $inverted_net
  foreach pin $capture_inverted {
    set term [$block findITerm [get_full_name $pin]]
    $term disconnect
    $term connect $inverted_net
  }
  lassign [centre $capture_inverted] x y
  $inverter setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inverter setPlacementStatus PLACED
  global_connect
  set_cts_config -skip_nets link_capture_inverted
}
set_cts_config -skip_nets $capture_net

insert_buffer -buffer_cell $link_branch_buffer -load_pins $rest \
  -location [centre $rest] -buffer_name link_branch -net_name link_branch
set link_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports lnk_clk]] -filter "direction == input"]]
set_dont_touch [concat $link_buffers [get_cells link_capture_inverter]]
puts "tree: lnk_clk capture buffer drives [llength $capture] flops and [llength $capture_inverted] by its own inverter, the branch [llength $rest] pins"
