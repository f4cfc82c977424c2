set block [ord::get_db_block]
set band [expr {[ord::microns_to_dbu $scan_band]}]

# whether a clock pin takes the inverse of its clock, counted back through buffers and inverters
proc inverted_clock {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
    if {[get_property $cell is_inverter]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  return $inverted
}

# scan flops of each chain's clock, and flops with a reset through their scan mux, falling edges first
set members [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set input [$inst findITerm SI]
    set falling [string match SDFL* $master]
  } elseif {[string match DFF* $master] && [set mux [$block findInst [$inst getName]_scan_mux]] ne "NULL"} {
    set input [$mux findITerm B1]
    set falling [inverted_clock [[$inst findITerm CLK] getNet]]
  } else {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  set chain -1
  foreach {clock index} $scan_chains {
    if {$clock in $clocks} { set chain $index }
  }
  if {$chain < 0} { error "scan flop [$inst getName] is on no chain's clock ($clocks)" }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set x [expr {$row % 2 ? -$x : $x}]
  dict lappend members $chain [list [expr {1 - $falling}] $row $x $inst $input]
}

dict for {chain flops} $members {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
  set order [lmap entry $sorted { lindex $entry 3 }]
  set inputs [dict create]
  foreach entry $sorted { dict set inputs [lindex $entry 3] [lindex $entry 4] }

  # a chain that ended on a synchronizer's first stage would give that stage a second load, the port:
  # the last flop that is no first stage moves to the end
  set names [lmap inst $order { string map {\\ ""} [$inst getName] }]
  set last [lindex [lsearch -all -regexp -not $names {\.stage\[0\]}] end]
  if {$last ne "" && $last != [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }

  # nor start on a first stage behind a scan mux, which takes the chain on D, where the first stages' delay
  # bound of the test modes would then fall on the path from the scan_in port
  set muxed [lmap inst $order {
    expr {[regexp {\.stage\[0\]} [string map {\\ ""} [$inst getName]]] && [$block findInst [$inst getName]_scan_mux] ne "NULL"}
  }]
  set first [lsearch $muxed 0]
  if {$first > 0} {
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set input [dict get $inputs $inst]
    set fixed [[$input getInst] isDoNotTouch]
    [$input getInst] setDoNotTouch 0
    $input connect $previous
    [$input getInst] setDoNotTouch $fixed
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # the RTL ties the chain output low until it is stitched
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain has [llength $order] flops"
}
