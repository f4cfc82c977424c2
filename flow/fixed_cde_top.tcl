set block [ord::get_db_block]

# each link clock mux beside its lane's clock pin, in the low threshold flavour so that its delay scales with
# the core clock's buffers; it is the only cell of the forwarded clock in the top
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_pin [$block findITerm u_lane$lane/lnk_clk]
  set drivers [lmap term [[$lane_pin getNet] getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
  if {[llength $drivers] != 1} { error "lane $lane: lnk_clk has [llength $drivers] drivers" }
  set mux [[lindex $drivers 0] getInst]
  set master [[ord::get_db] findMaster [regsub {_R$} [[$mux getMaster] getName] _L]]
  if {$master eq "NULL"} { error "lane $lane: no low threshold twin of [[$mux getMaster] getName]" }
  $mux setDoNotTouch 0
  $mux swapMaster $master
  set pin_box [$lane_pin getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {[$pin_box xMin] - [ord::microns_to_dbu [expr {$row_halo + $link_mux_gap}]] - [$master getWidth]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x > [$row_box xMax]} continue
    set x [expr {$x - ($x - [$row_box xMin]) % [[$row getSite] getWidth]}]
    $mux setOrient [$row getOrient]
    $mux setLocation $x [$row_box yMin]
    $mux setPlacementStatus FIRM
    set_dont_touch [get_cells [$mux getName]]
    set_dont_touch [get_nets [list [[$lane_pin getNet] getName] lnk${lane}_clk]]
    puts "fixed: lane $lane link clock mux [$mux getName] ([$master getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]]"
    break
  }
  if {[$mux getPlacementStatus] ne "FIRM"} { error "lane $lane: no row at the link clock pin" }
}

# The core reset runs down the lane column on fixed buffers, as the core clock spine does. Each buffer stands
# beside a lane's pin and drives that pin and the next buffer south, and the first hangs on the port alone.
# Left to repair, the net took 18 slew and rebuffer cells to lane 7, whose first reset stage kept 27 ps of its
# 1 ns bound.
set reset_port [$block findBTerm core_rst_n]
set reset_net [$reset_port getNet]
set reset_master [[ord::get_db] findMaster $reset_chain_buffer]
proc free_site {row x width} {
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set x [expr {max($x, [$row_box xMin])}]
  set x [expr {[$row_box xMin] + int(ceil(double($x - [$row_box xMin]) / $site)) * $site}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] && [$box xMin] < $x + $width && $x < [$box xMax]} {
      return [free_site $row [$box xMax] $width]
    }
  }
  if {$x + $width > [$row_box xMax]} { return "" }
  return $x
}
set reset_cells {}
set reset_nets [list [$reset_net getName]]
set input $reset_net
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_pin [$block findITerm u_lane$lane/core_rst_n]
  set pin_box [$lane_pin getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {[$pin_box xMax] + [ord::microns_to_dbu $row_halo]}]
  set placed ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x > [$row_box xMax]} continue
    set placed [free_site $row $x [$reset_master getWidth]]
    if {$placed ne ""} break
  }
  if {$placed eq ""} { error "lane $lane: no free site beside core_rst_n" }
  set name reset_lane_$lane
  set buffer [odb::dbInst_create $block $reset_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $lane_pin disconnect
  $lane_pin connect $output
  $buffer setOrient [$row getOrient]
  $buffer setLocation $placed [$row_box yMin]
  $buffer setPlacementStatus FIRM
  lappend reset_cells $name
  lappend reset_nets ${name}_out
  puts "fixed: lane $lane core reset buffer $name ([$reset_master getName]) at [ord::dbu_to_microns $placed] [ord::dbu_to_microns [$row_box yMin]]"
  set input $output
}
# marked only now that it is wired, since repair resizes and rebuilds cells placed by hand otherwise
set_dont_touch [get_cells $reset_cells]
set_dont_touch [get_nets $reset_nets]
