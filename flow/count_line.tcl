# Lays out lines of abutted cells, each in the order given. The first starts at the left end of the free span
# of its first cell's row and turns at the span's ends into the rows above, left to right and back, as a
# snake; each further line starts at the left end of the row above the last. Lines of equal length thus end
# at the same place of their rows. Fixed cells (taps) and macros are stepped over. The cells are left FIRM,
# so that later legalizing moves the other cells around them and not these.
proc segment_at {segments left right} {
  foreach segment $segments {
    if {[lindex $segment 0] <= $left && $right <= [lindex $segment 1]} { return $segment }
  }
  return ""
}
proc count_line_place {lines} {
  set block [ord::get_db_block]
  set insts [concat {*}$lines]
  if {"NULL" in $insts} { error "count line: a cell of the line is missing from the database" }
  set first [lindex $insts 0]
  lassign [$first getLocation] x0 y0

  # rows by their y, each in the segments that the macros leave
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set ys [lsort -integer [dict keys $rows]]
  set start [lsearch -exact $ys $y0]
  if {$start < 0} { error "count line: [$first getName] sits on no row (y $y0)" }

  # what no cell can move: fixed and firm cells, macros with their halos, and placement blockages
  set fixed {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED FIXED COVER}} continue
    if {$inst in $insts} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend fixed [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # the free span of the first cell's row around it; later rows keep the same span
  set segment [segment_at [dict get $rows $y0] $x0 $x0]
  if {$segment eq ""} { error "count line: [$first getName] sits in no row segment" }
  lassign $segment row_low row_high row_top
  set low $row_low
  set high $row_high
  foreach box $fixed {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $row_top} continue
    if {$bx1 <= $x0 && $bx1 > $low} { set low $bx1 }
    if {$bx0 >= $x0 && $bx0 < $high} { set high $bx0 }
  }

  set index $start
  set rightward 1
  set cursor $low
  set line_starts [lrange [lmap line $lines { lindex $line 0 }] 1 end]
  foreach inst $insts {
    if {$inst in $line_starts} {
      # a new line takes the next row from its left end
      incr index
      set rightward 1
      set cursor $low
    }
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$index >= [llength $ys]} { error "count line: no row left above y $y0 for [$inst getName]" }
      set y [lindex $ys $index]
      set left [expr {$rightward ? $cursor : $cursor - $width}]
      set right [expr {$left + $width}]
      if {$left < $low || $right > $high} {
        # turn into the next row
        incr index
        set rightward [expr {!$rightward}]
        set cursor [expr {$rightward ? $low : $high}]
        continue
      }
      set segment [segment_at [dict get $rows $y] $left $right]
      if {$segment eq ""} { error "count line: the row at y $y has no segment from $left to $right" }
      lassign $segment - - top orient site
      set blocked ""
      foreach box $fixed {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y || $by0 >= $top || $bx1 <= $left || $bx0 >= $right} continue
        set blocked $box
        break
      }
      if {$blocked ne ""} {
        # step over the fixed cell, on the site grid
        lassign $blocked bx0 - bx1 -
        set cursor [expr {$rightward ? $bx1 : $bx0}]
        set offset [expr {($cursor - $row_low) % $site}]
        if {$offset} { set cursor [expr {$rightward ? $cursor + $site - $offset : $cursor - $offset}] }
        continue
      }
      break
    }
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set cursor [expr {$rightward ? $right : $left}]
  }
}
