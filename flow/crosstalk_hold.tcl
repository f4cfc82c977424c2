# Hold with crosstalk as make crosstalk reads it, mended on the routed layout. With the layout loaded, the
# layout tool's crosstalk reading takes what the clock nets pass on to the data pins from their routed wires,
# and make crosstalk from the netlist and the sign-off's extraction alone, so the last repair can pass ends that
# the check reads short of hold (tools/README.rst). The ends come from a session of the check itself on the
# repaired layout (CROSSTALK_HOLD_LISTS, one list a corner, of the ends under CROSSTALK_HOLD_MARGIN), and each
# gets delay cells ahead of its pin until the check's slack would reach the level's hold margin. Only the new cells are placed; the touched nets are
# routed again incrementally, the spine held as it stands.
set clock_tree_built 1
source flow/read.tcl

# delay cell and the least delay that one adds at FF, as a pin's deficit counts it
set crosstalk_hold_cell BUFx2_ASAP7_75t_R
set crosstalk_hold_step 7.0

set block [ord::get_db_block]
set deficits {}
foreach list $::env(CROSSTALK_HOLD_LISTS) {
  set file [open $list]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} { error "crosstalk hold: $list is cut short" }
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 3 || ![string is double [lindex $line 2]]} { error "crosstalk hold: $list: unparsed line: $line" }
    lassign $line mode pin slack
    set deficit [expr {$hold_margin - $slack}]
    if {![dict exists $deficits $pin] || $deficit > [dict get $deficits $pin]} {
      dict set deficits $pin $deficit
    }
  }
}

set added 0
if {[dict size $deficits]} {
  set spine [info exists spine_layers]
  if {$spine} {
    source flow/spine_route.tcl
    set spine_before [spine_routes]
  }
  remove_fillers
  global_route -start_incremental

  # every cell that stands keeps its place while the new ones are legalized
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }

  set touched {}
  dict for {name deficit} $deficits {
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "crosstalk hold: no pin $name in the layout" }
    set term [$block findITerm $name]
    if {$term eq "NULL"} { error "crosstalk hold: $name is no pin of a cell" }
    set count [expr {int(ceil($deficit / $crosstalk_hold_step))}]
    set box [$term getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    dict set touched [[$term getNet] getName] 1
    for {set n 0} {$n < $count} {incr n} {
      set cell_name crosstalk_hold_[incr added]
      insert_buffer -buffer_cell $crosstalk_hold_cell -load_pins $pin -buffer_name $cell_name \
        -net_name ${cell_name}_net -location $location
    }
    puts [format "crosstalk hold: %s %.1f ps short of the margin, %d %s" $name $deficit $count $crosstalk_hold_cell]
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  filler_placement $fill_cells
  global_connect

  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  if {$spine} { hold_spine 1 }
  detailed_route -output_drc $results/crosstalk_hold_drc.rpt
  if {$spine} {
    hold_spine 0
    check_spine $spine_before "the crosstalk hold change"
  }
  if {[file size $results/crosstalk_hold_drc.rpt] > 0} {
    error "crosstalk hold: rule violations remain, listed in $results/crosstalk_hold_drc.rpt"
  }
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
puts "crosstalk hold: [dict size $deficits] ends short of the margin, $added delay cells added"

save_stage 9_final
write_verilog $results/final.v
write_sdc $results/final.sdc
