set block [ord::get_db_block]
set band [expr {[ord::microns_to_dbu $scan_band]}]

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc loads {net} {
  lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# whether a clock pin takes the inverse of its clock, counted back through buffers and inverters
proc inverted_clock {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver $net]
    if {$driver eq ""} break
    set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
    if {[get_property $cell is_inverter]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  return $inverted
}

# Scan flops of each chain's clock, and flops with a reset through their scan mux, falling edges first.
# Once the tree stands, leaf_rank gives each clock leaf its place in the chain, and the bands order the
# flops of one leaf.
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
  set leaf [expr {[info exists leaf_rank] ? [dict get $leaf_rank [[[$inst findITerm CLK] getNet] getName]] : 0}]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set x [expr {$row % 2 ? -$x : $x}]
  dict lappend members $chain [list [expr {1 - $falling}] $leaf $row $x $inst $input]
}

dict for {chain flops} $members {
  set sorted $flops
  foreach index {3 2 1 0} {
    set sorted [lsort -integer -index $index $sorted]
  }
  set order [lmap entry $sorted { lindex $entry 4 }]

  # the flops of a leaf run forwards or backwards, whichever starts nearer the end of the leaf before
  if {[info exists leaf_rank]} {
    set runs [dict create]
    foreach entry $sorted {
      dict lappend runs [lrange $entry 0 1] [lindex $entry 4]
    }
    set order {}
    dict for {key run} $runs {
      if {[llength $order] && [distance [lindex $order end] [lindex $run end]] < [distance [lindex $order end] [lindex $run 0]]} {
        set run [lreverse $run]
      }
      lappend order {*}$run
    }
  }
  set inputs [dict create]
  set leaves [dict create]
  foreach entry $sorted {
    dict set inputs [lindex $entry 4] [lindex $entry 5]
    dict set leaves [lindex $entry 4] [lindex $entry 1]
  }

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

  # a chain stitched before starts behind the input port's buffer
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set chain_inputs [dict values $inputs]
  while {[llength [set next [loads $previous]]] == 1 && [lindex $next 0] ni $chain_inputs
         && [is_buffer [[lindex $next 0] getInst]]} {
    set previous [[[[lindex $next 0] getInst] findITerm Y] getNet]
  }

  set left {}
  foreach inst $order {
    set input [dict get $inputs $inst]
    if {[$input getNet] ne "NULL"} { lappend left [[$input getNet] getName] }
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

  # the RTL ties the chain output low until it is stitched; a chain stitched before ends on the output
  # port's buffer
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  set driver [driver $tied]
  set source $driver
  while {$source ne "" && [is_buffer $source]} {
    set source [driver [[$source findITerm A] getNet]]
  }
  if {$source ne $driver && $source in $order} {
    lappend left [[[$driver findITerm A] getNet] getName]
    [$driver findITerm A] connect $previous
  } else {
    $output disconnect
    $output connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  }

  # buffers that repair put on the old hops and that now drive nothing go
  set removed 0
  foreach name [lsort -unique $left] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [loads $net]] == 0} {
      set driver [driver $net]
      if {$driver eq "" || [$driver isDoNotTouch] || ![is_buffer $driver]} break
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }

  if {[info exists leaf_rank]} {
    set hops 0
    foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
      if {[dict get $leaves $earlier] != [dict get $leaves $later]} { incr hops }
    }
    puts "scan: chain $chain has [llength $order] flops on [llength [lsort -unique [dict values $leaves]]] clock\
      leaves, $hops hops between leaves; $removed buffers of the former hops removed"
  } else {
    puts "scan: chain $chain has [llength $order] flops"
  }
}
