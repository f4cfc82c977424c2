set block [ord::get_db_block]
set band [expr {[ord::microns_to_dbu $scan_band]}]

# scan flops of each chain's clock, falling edges first
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  set chain -1
  foreach {clock index} $scan_chains {
    if {$clock in $clocks} { set chain $index }
  }
  if {$chain < 0} { error "scan flop [$inst getName] is on no chain's clock ($clocks)" }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set x [expr {$row % 2 ? -$x : $x}]
  set falling [string match SDFL* [[$inst getMaster] getName]]
  dict lappend members $chain [list [expr {1 - $falling}] $row $x $inst]
}

dict for {chain flops} $members {
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]] { lindex $entry 3 }]

  # a chain that ended on a synchronizer's first stage would give that stage a second load, the port:
  # the last flop that is no first stage moves to the end
  set names [lmap inst $order { string map {\\ ""} [$inst getName] }]
  set last [lindex [lsearch -all -regexp -not $names {sync\.stage\[0\]}] end]
  if {$last ne "" && $last != [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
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
