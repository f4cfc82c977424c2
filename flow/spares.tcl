set block [ord::get_db_block]

# two rows a cluster, each with the tie cell of its polarity: the flop, inverters and buffer take 0,
# the NAND, NOR and complex gates take 1
set cluster_rows {
  {TIELOx1 tie_low SDFHx1 dff INVx2 inv0 INVx2 inv1 BUFx4 buf}
  {TIEHIx1 tie_high NAND2x1 nand0 NAND2x1 nand1 NOR2x1 nor0 NOR2x1 nor1 AOI22x1 aoi OAI22x1 oai}
}
set spare_flavour R
set search_reach [ord::microns_to_dbu 20.0]

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} { error "spares: no cell ${name}_ASAP7_75t_$::spare_flavour" }
  return $master
}

set widths {}
foreach row $cluster_rows {
  set width 0
  foreach {cell name} $row {
    incr width [[spare_master $cell] getWidth]
  }
  lappend widths $width
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# row pairs that abut, nearest the core's middle first, and what already stands in them: taps, macros with
# their halos, hand-placed cells and blockages
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set pairs {}
dict for {bottom lowers} $rows_at {
  set next [expr {$bottom + $row_height}]
  if {![dict exists $rows_at $next]} continue
  foreach lower $lowers {
    foreach upper [dict get $rows_at $next] {
      set left [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
      set right [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax]) - $cluster_width}]
      if {$right >= $left} { lappend pairs [list $next $left $right $lower $upper] }
    }
  }
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free {x_low y_low x_high y_high} {
  foreach box $::taken {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} { return 0 }
  }
  return 1
}

# the free spot of a cluster nearest its grid point, the cluster's middle on the boundary of a row pair
proc cluster_spot {x y} {
  set x_target [expr {$x - $::cluster_width / 2}]
  set candidates {}
  foreach pair $::pairs {
    set dy [expr {abs([lindex $pair 0] - $y)}]
    if {$dy <= $::search_reach} { lappend candidates [list $dy {*}$pair] }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy middle left right lower upper
    if {[llength $best] && $dy >= [lindex $best 0]} break
    set start [expr {$left + (($x_target - $left) / $::site_width) * $::site_width}]
    for {set step 0} {$step * $::site_width <= $::search_reach} {incr step} {
      if {[llength $best] && hypot($step * $::site_width, $dy) >= [lindex $best 0]} break
      foreach x_low [list [expr {$start - $step * $::site_width}] [expr {$start + ($step + 1) * $::site_width}]] {
        if {$x_low < $left || $x_low > $right} continue
        if {![free $x_low [expr {$middle - $::row_height}] [expr {$x_low + $::cluster_width}] [expr {$middle + $::row_height}]]} continue
        set distance [expr {hypot($x_low - $x_target, $dy)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x_low $lower $upper] }
      }
    }
  }
  return $best
}

# grid points: the level's columns, and rows evenly over the core's height
set core [$block getCoreArea]
set grid {}
foreach column $spare_columns {
  for {set row 0} {$row < $spare_grid_rows} {incr row} {
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_grid_rows}]
    lappend grid [list [ord::microns_to_dbu $column] [expr {round($y)}]]
  }
}

set low_net ""
set high_net ""
set cluster 0
set cells 0
foreach point $grid {
  lassign $point x y
  set spot [cluster_spot $x $y]
  if {![llength $spot]} {
    error [format "spares: no room for a cluster within %.1f um of %.3f %.3f" \
      [ord::dbu_to_microns $search_reach] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  lassign $spot distance x_low lower upper
  foreach row $cluster_rows row_place [list $lower $upper] {
    set x_cell $x_low
    set y_cell [[$row_place getBBox] yMin]
    set tie ""
    foreach {cell name} $row {
      set inst [odb::dbInst_create $block [spare_master $cell] spare_${cluster}_$name]
      $inst setOrient [$row_place getOrient]
      $inst setLocation $x_cell $y_cell
      $inst setPlacementStatus FIRM
      incr x_cell [[$inst getMaster] getWidth]
      incr cells

      # the tie cell comes first in each row and drives every input after it
      if {$tie eq ""} {
        set tie [odb::dbNet_create $block spare_${cluster}_[string map {tie_ ""} $name]]
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} { $term connect $tie }
        }
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $tie }
      }
    }
  }
  lappend taken [list $x_low [[$lower getBBox] yMin] [expr {$x_low + $cluster_width}] [expr {[[$upper getBBox] yMin] + $row_height}]]
  incr cluster
}
global_connect

# repair and resizing leave the gates and ties alone; the flop stays free, since a dont_touch register stops the tree builder
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts [format "spares: %d clusters of %d cells, %.3f x %.3f um each" $cluster [expr {$cells / max($cluster, 1)}] \
  [ord::dbu_to_microns $cluster_width] [ord::dbu_to_microns [expr {2 * $row_height}]]]
