# clock arrivals in the func mode
proc active_edge {pin} {
  set cell [get_property [get_property $pin instance] ref_name]
  if {![dict exists $::active_edges $cell]} {
    set edge ""
    foreach timing [get_timing_edges -from $pin] {
      if {[$timing role] in {"Reg Clk to Q" setup hold}} {
        set edge [[lindex [$timing timing_arcs] 0] from_edge_name]
      }
    }
    dict set ::active_edges $cell $edge
  }
  dict get $::active_edges $cell
}
set active_edges [dict create]

# late (or early) arrival of the clock edge that triggers a register, from the clock port, derates included
proc latency {pin clock {side max}} {
  set edge [active_edge $pin]
  with_output_to_variable text [list report_arrival -scene func -digits 3 $pin]
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source rise_min rise fall_min fall]} continue
    if {$name ne $clock} continue
    if {$side eq "min"} {
      set rise $rise_min
      set fall $fall_min
    }
    set value [expr {$edge eq "rise" ? $rise : $edge eq "fall" ? $fall : "---"}]
    if {$value eq "---"} continue
    lappend found [expr {$value - ($source eq "v" ? $period / 2.0 : 0.0)}]
  }
  if {[llength $found] == 0} { return "" }
  tcl::mathfunc::[expr {$side eq "min" ? "min" : "max"}] {*}$found
}

# {count earliest latest name-of-earliest name-of-latest} of the pins' latencies
proc spread {pins clock} {
  set low ""
  set high ""
  set count 0
  set unreached {}
  foreach pin $pins {
    set value [latency $pin $clock]
    if {$value eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    incr count
    if {$low eq "" || $value < $low} { lassign [list $value [get_full_name $pin]] low low_pin }
    if {$high eq "" || $value > $high} { lassign [list $value [get_full_name $pin]] high high_pin }
  }
  if {[llength $unreached]} {
    lappend ::misses "$clock reaches [llength $unreached] register clock pins with no arrival, such as [lindex $unreached 0]"
  }
  if {$count == 0} { return {} }
  list $count $low $high $low_pin $high_pin
}

set core_sinks [all_registers -clock core_clk -clock_pins]
set core [spread $core_sinks core_clk]
if {[llength $core] == 0} {
  lappend misses "core_clk reaches no register"
} else {
  lassign $core count low high low_pin high_pin
  puts [format "$report_tag %s core_clk insertion %.1f ps (limit %d) at %s, skew %.1f ps (limit %d) over %d sinks, earliest %.1f ps at %s" \
    $corner $high $core_insertion_limit $high_pin [expr {$high - $low}] $core_skew_limit $count $low $low_pin]
  if {$high > $core_insertion_limit} {
    lappend misses [format "core_clk insertion %.1f ps is over %d ps" $high $core_insertion_limit]
  }
  if {$high - $low > $core_skew_limit} {
    lappend misses [format "core_clk skew %.1f ps is over %d ps" [expr {$high - $low}] $core_skew_limit]
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set clock lnk${lane}_clk
  set sinks [all_registers -clock $clock -clock_pins]
  set captures [lmap pin $sinks {
    set name [get_full_name [get_property $pin instance]]
    if {[string match u_lane$lane/* $name] && [regexp $capture_pattern [string range $name [string length u_lane$lane/] end]]} {
      set pin
    } else continue
  }]
  if {[llength $captures] != $capture_flop_count} {
    lappend misses "$clock clocks [llength $captures] capture flops of u_lane$lane, not $capture_flop_count"
  }
  set capture [spread $captures $clock]
  set domain [spread $sinks $clock]
  if {[llength $capture] == 0 || [llength $domain] == 0} {
    lappend misses "$clock has no timed capture flop or sink"
    continue
  }
  lassign $capture count low high
  lassign $domain domain_count domain_low domain_high
  puts [format "$report_tag %s lane %d %s capture insertion %.1f ps (limit %d), skew %.1f ps (limit %d) over %d flops, domain skew %.1f ps (limit %d) over %d sinks" \
    $corner $lane $clock $high $capture_insertion_limit [expr {$high - $low}] $capture_skew_limit $count \
    [expr {$domain_high - $domain_low}] $link_skew_limit $domain_count]
  if {$high > $capture_insertion_limit} {
    lappend misses [format "%s capture insertion %.1f ps is over %d ps" $clock $high $capture_insertion_limit]
  }
  if {$high - $low > $capture_skew_limit} {
    lappend misses [format "%s capture skew %.1f ps is over %d ps" $clock [expr {$high - $low}] $capture_skew_limit]
  }
  if {$domain_high - $domain_low > $link_skew_limit} {
    lappend misses [format "%s domain skew %.1f ps is over %d ps" $clock [expr {$domain_high - $domain_low}] $link_skew_limit]
  }
}

# core clock at each lane's pin, by which two builds of the top are compared (not judged)
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pin [get_pins -quiet u_lane$lane/core_clk]
  with_output_to_variable text [list report_arrival -scene func -digits 3 $pin]
  if {[llength $pin] != 1 || ![regexp -line {^\(core_clk \^\) r (\S+):(\S+)} $text -> early late] || "---" in [list $early $late]} {
    lappend misses "u_lane$lane/core_clk has no arrival from core_clk"
    continue
  }
  puts [format "$report_tag %s lane %d core_clk pin arrival %.1f ps late, %.1f ps early (not judged)" $corner $lane $late $early]
}

# Decision offset of each bit and data edge of the block count: the core clock at the first stage
# less its setup time, against the link clock's edge carried through the count register and wire.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set clock lnk${lane}_clk
  set link_fall [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set offsets {}
  set windows {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set stage "u_lane$lane/u_block_sync.u_count_sync.stage\[0\]\[$bit\]*"
    set data [get_pins -quiet $stage/D]
    set clock_pin [get_pins -quiet $stage/CLK]
    if {[llength $data] != 1 || [llength $clock_pin] != 1} {
      lappend misses "u_lane$lane has no single first stage for block count bit $bit"
      continue
    }
    set core_arrival [latency $clock_pin core_clk]
    set core_early [latency $clock_pin core_clk min]
    with_output_to_variable text [list report_arrival -scene func -digits 3 $data]
    if {![regexp -line "^\\($clock v\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise fall_early fall]
        || "---" in [list $rise $fall $rise_early $fall_early] || $core_arrival eq "" || $core_early eq ""} {
      lappend misses "u_lane$lane block count bit $bit has no arrival from the falling edge of $clock or from core_clk"
      continue
    }
    foreach transition {rise fall} arrival [list $rise $fall] early [list $rise_early $fall_early] {
      set ends [sta::find_timing_paths -${transition}_to $data -path_delay max -scenes func]
      if {[llength $ends] != 1} {
        lappend misses "u_lane$lane block count bit $bit has no setup check for a $transition"
        continue
      }
      set setup [sta::time_sta_ui [[lindex $ends 0] margin]]
      set link_arrival [expr {$arrival - $link_fall}]
      puts [format "$offset_tag %s lane %d bit %d %s: core clock %.1f ps less setup %.1f ps, link clock to data %.1f ps" \
        $corner $lane $bit $transition $core_arrival $setup $link_arrival]
      lappend offsets [expr {$core_arrival - $setup - $link_arrival}]
      # the constraints' derates taken apart: early core clock against late data, and the reverse
      lappend windows [expr {$core_early - $setup - $link_arrival}] [expr {$core_arrival - $setup - ($early - $link_fall)}]
    }
  }
  if {[llength $offsets] != 6} {
    continue
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  puts [format "$report_tag %s lane %d decision offset %.1f to %.1f ps (limit +-%d)" $corner $lane $low $high $decision_offset_limit]
  puts [format "$report_tag %s lane %d decision window with on-chip variation %.1f to %.1f ps (not judged)" $corner $lane \
    [tcl::mathfunc::min {*}$windows] [tcl::mathfunc::max {*}$windows]]
  if {abs($low) > $decision_offset_limit || abs($high) > $decision_offset_limit} {
    lappend misses [format "u_lane%d decision offset %.1f to %.1f ps is outside +-%d ps" $lane $low $high $decision_offset_limit]
  }
}
