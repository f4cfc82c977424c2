# Port budgets count from the register whose clock arrives nearest the mean arrival of all the clock's
# registers in the session's corner, so load one corner a session. Macros and memories are no sinks of
# the tree and stay out of the mean.
proc at_mean_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  set period [get_property [get_clocks $name] period]
  set arrivals {}
  foreach {source edge_time} [list ^ 0.0 v [expr {$period / 2.0}]] {
    set option [expr {$source eq "^" ? "-rise_clock" : "-fall_clock"}]
    foreach pin [all_registers $option $name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue

      # the edge at the pin that triggers its register
      set master [get_property $cell ref_name]
      if {![info exists ::handoff_active_edge($master)]} {
        set ::handoff_active_edge($master) ""
        foreach arc [get_timing_edges -from $pin] {
          if {[$arc role] eq "Reg Clk to Q"} {
            set ::handoff_active_edge($master) [[lindex [$arc timing_arcs] 0] from_edge_name]
          }
        }
      }
      set active $::handoff_active_edge($master)
      if {$active eq ""} continue

      # midway between early and late
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      set mark [expr {$source eq "^" ? "\\^" : "v"}]
      set pattern "^\\($name $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
      if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} continue
      set early [expr {$active eq "rise" ? $rise_early : $fall_early}]
      set late [expr {$active eq "rise" ? $rise_late : $fall_late}]
      if {$early eq "---" || $late eq "---"} continue
      lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge_time}] \
        [expr {$source eq "^" && $active eq "rise"}]]
    }
  }
  if {![llength $arrivals]} {
    error "at_mean_arrival: $name reaches no register through a propagated tree"
  }

  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set ranked {}
  foreach entry $arrivals {
    lassign $entry pin arrival upright
    if {$upright} {
      lappend ranked [list [expr {abs($arrival - $mean)}] $pin]
    }
  }
  if {![llength $ranked]} {
    error "at_mean_arrival: $name reaches every register inverted or on its falling edge"
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  list -clock $name -reference_pin [get_pins $nearest]
}
