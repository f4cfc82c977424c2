# A hop between branches that part above the leaf buffers nearly always needs hold padding, since the
# derates act on the unshared part of the tree, while a hop inside one leaf needs none. The chains are
# therefore stitched again depth first through the tree, taking at each branch point the nearest branch
# whose latest leaf arrives within arrival_bucket (ps) of the latest one left.
set arrival_bucket 2.0
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# cells from the clock root down to a leaf net
proc tree_path {net} {
  set path {}
  while {[llength $path] < 100} {
    set cell ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set cell [$term getInst] }
    }
    if {$cell eq ""} break
    set path [linsert $path 0 [$cell getName]]
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# Arrival at each flop at the earliest of the loaded corners, which is the fast one. The earlier of a
# pin's two edges is the one that the clock's rising edge gives, so leaves behind an inverter compare
# with the others.
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    error "scan: no clock arrives at [$inst getName]"
  }
  dict lappend leaf_flops [$net getName] [list $arrival {*}[$inst getLocation]]
}

# the tree above the leaves, with the latest leaf and the centre of the flops below each cell;
# a leaf's arrival is the mean over its flops
set tree_children [dict create]
set tree_latest [dict create]
set tree_sums [dict create]
dict for {name entries} $leaf_flops {
  set count [llength $entries]
  lassign [lmap index {0 1 2} { tcl::mathop::+ {*}[lmap entry $entries { lindex $entry $index }] }] arrival x y
  set arrival [expr {$arrival / $count}]
  set parent ""
  foreach node [concat [tree_path [$block findNet $name]] [list net:$name]] {
    if {![dict exists $tree_children $parent] || $node ni [dict get $tree_children $parent]} {
      dict lappend tree_children $parent $node
    }
    if {![dict exists $tree_latest $node] || $arrival > [dict get $tree_latest $node]} {
      dict set tree_latest $node $arrival
    }
    lassign [expr {[dict exists $tree_sums $node] ? [dict get $tree_sums $node] : {0 0 0}}] sum_x sum_y sum_count
    dict set tree_sums $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$sum_count + $count}]]
    set parent $node
  }
}
set tree_centres [dict map {node sums} $tree_sums {
  lassign $sums sum_x sum_y sum_count
  list [expr {$sum_x / $sum_count}] [expr {$sum_y / $sum_count}]
}]

proc visit {node} {
  upvar #0 tree_children children tree_latest latest tree_centres centres leaf_rank rank here here
  if {[string match net:* $node]} {
    dict set rank [string range $node 4 end] [dict size $rank]
    set here [dict get $centres $node]
    return
  }
  set left [dict get $children $node]
  while {[llength $left]} {
    set latest_left [tcl::mathfunc::max {*}[lmap child $left { dict get $latest $child }]]
    set next ""
    foreach child $left {
      if {[dict get $latest $child] < $latest_left - $::arrival_bucket} continue
      lassign [dict get $centres $child] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$next eq "" || $distance < $nearest} {
        set next $child
        set nearest $distance
      }
    }
    set left [lsearch -all -inline -not -exact $left $next]
    visit $next
  }
}
set here {0 0}
set leaf_rank [dict create]
visit ""
puts "scan: [dict size $leaf_rank] clock leaves in the order of the tree"

source flow/stitch.tcl
