# share of SLVT cells, the specification's limit
set slvt_limit 25.0
set lanes 8

# the top's netlist with the lane's linked in, so that every lane counts
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design cde_top

# cells by level and threshold; taps, fillers and decaps hold no logic and stay out, and spare cells are counted apart
set counts [dict create]
set spares [dict create]
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend others [$master getName]
    continue
  }
  set part [expr {[regexp {^u_lane([0-9]+)/} [$inst getName] -> lane] ? "u_lane$lane" : "cde_top"}]
  if {[string match spare_* [lindex [split [$inst getName] /] end]]} {
    dict incr spares $part
    continue
  }
  dict incr counts "$part $flavour"
}

set misses {}
if {[llength $others]} {
  lappend misses "cells of no known threshold: [lrange [lsort -unique $others] 0 9]"
}
proc count {part flavour} {
  expr {[dict exists $::counts "$part $flavour"] ? [dict get $::counts "$part $flavour"] : 0}
}
proc share {level slvt total} {
  if {$total == 0} {
    lappend ::misses "$level has no cells"
    return
  }
  set percent [expr {100.0 * $slvt / $total}]
  puts [format "vt: %-13s SLVT %6d of %6d cells, %5.1f%% (limit %.0f%%)" $level $slvt $total $percent $::slvt_limit]
  if {$percent > $::slvt_limit} {
    lappend ::misses [format "%s has %.1f%% SLVT cells, over %.0f%%" $level $percent $::slvt_limit]
  }
}

# the lane once, then the top's own cells, then the whole design
set lane_counts {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_counts [lmap flavour {R L SL} { count u_lane$lane $flavour }]
}
if {[llength [lsort -unique $lane_counts]] != 1 || [tcl::mathop::+ {*}[lindex $lane_counts 0]] == 0} {
  lappend misses "the $lanes lane instances do not hold the same cells: $lane_counts"
}
lassign [lindex $lane_counts 0] lane_r lane_l lane_sl
share cde_lane $lane_sl [expr {$lane_r + $lane_l + $lane_sl}]
set top [lmap flavour {R L SL} { count cde_top $flavour }]
lassign $top top_r top_l top_sl
share cde_top $top_sl [expr {$top_r + $top_l + $top_sl}]
set whole_sl 0
set whole 0
dict for {key value} $counts {
  if {[lindex $key 1] eq "SL"} { incr whole_sl $value }
  incr whole $value
}
share "whole design" $whole_sl $whole

# logic and spare cells of each level and of the whole design
proc spare_count {part} {
  expr {[dict exists $::spares $part] ? [dict get $::spares $part] : 0}
}
set lane_spares [lsort -unique [lmap lane [lsearch -all -inline [dict keys $spares] u_lane*] { spare_count $lane }]]
if {[dict size $spares] == 0} {
  lappend misses "the design has no spare cells"
} elseif {[llength $lane_spares] != 1 || [llength [lsearch -all [dict keys $spares] u_lane*]] != $lanes} {
  lappend misses "the $lanes lane instances do not hold the same spare cells"
}
set whole_spares [tcl::mathop::+ 0 {*}[dict values $spares]]
puts [format "vt: cells: cde_lane %d logic, %d spare; cde_top %d logic, %d spare; whole design %d logic, %d spare" \
  [expr {$lane_r + $lane_l + $lane_sl}] [spare_count u_lane0] [tcl::mathop::+ {*}$top] [spare_count cde_top] $whole $whole_spares]

if {[llength $misses]} {
  puts "vt: fails, [llength $misses] misses:"
  foreach miss $misses { puts "vt: miss: $miss" }
  exit 1
}
puts "vt: passed"
