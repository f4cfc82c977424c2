source flow/read.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# bank clock pins on a tree leave it while it is built, since the builder gives macros a tree of their own
# that runs ahead of the registers; they are hung on register leaves afterwards
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $bank_masters} continue
  foreach pin $bank_clock_pins {
    set term [$inst findITerm $pin]
    set clocks [lmap clock [get_property [get_pins [$inst getName]/$pin] clocks] { get_name $clock }]
    if {$term eq "NULL" || $bank_tree ni $clocks} continue
    lappend bank_pins [list $term [$term getBBox]]
    $term disconnect
  }
}

# trees that the level builds by hand
if {[file exists flow/clocks_$level.tcl]} {
  source flow/clocks_$level.tcl
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew -max_slew $clock_slew \
  {*}[expr {[info exists clock_tree_nets] ? [list -clk_nets $clock_tree_nets] : {}}]

# each bank gets a buffer of its own beside the nearest register leaf, on the net that drives that leaf,
# so that its clock pins arrive with the registers'
proc ungated {net {depth 0}} {
  if {[llength [$net getBTerms]]} { return 1 }
  if {$depth > 40} { return 0 }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[string match ICG* [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} { return 0 }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [ungated [$input getNet] [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}
set leaves {}
foreach pin [get_pins [all_registers -clock $bank_tree -clock_pins]] {
  set term [$block findITerm [get_full_name $pin]]
  if {[[[$term getInst] getMaster] isBlock]} continue
  set net [$term getNet]
  if {[dict exists $leaves $net]} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set cell [$term getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]] || ![ungated $net]} continue
    set input [lindex [lmap term [$cell getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
    lassign [$cell getLocation] x y
    dict set leaves $net [list $x $y [$input getNet]]
  }
}
set banks {}
foreach entry $bank_pins {
  lassign $entry term box
  dict lappend banks [[$term getInst] getName] $term
}
dict for {bank terms} $banks {
  set box [[lindex $terms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {net place} $leaves {
    lassign $place leaf_x leaf_y parent
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $parent
      set nearest $distance
    }
  }
  foreach term $terms {
    $term connect $best
  }
  set loads [lmap term $terms { format %s/%s $bank [[$term getMTerm] getName] }]
  insert_buffer -buffer_cell $bank_clock_buffer -load_pins $loads -buffer_name bank_clock -net_name bank_clock \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "tree: %s takes its clock from %s, beside a leaf %.1f um away" $bank [$best getName] [ord::dbu_to_microns $nearest]]
}

# a level that builds part of its tree by hand balances the parts here
if {[file exists flow/balance_$level.tcl]} {
  source flow/balance_$level.tcl
}

source flow/restitch.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_cts
run_hook after_tree
save_stage 6_tree
