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
