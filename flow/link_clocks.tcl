# limits of the specification, in ps
set capture_insertion_limit 200
set capture_skew_limit 30
set link_skew_limit 80
set capture_flop_count 66
set lanes 8

# one corner a session, with the eight lanes linked into the top
set corner $::env(CORNER)
set libs [concat $::env([string toupper $corner]_LIBS) $::env(MEMORY_LIBS)]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design cde_top

read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}
read_sdc constraints/cde_top.func.sdc
set_propagated_clock [all_clocks]

set capture_pattern [apply {{} { source flow/cde_lane.tcl; return $capture_flops }}]
set misses {}

# The input delays of the constraints put the data window at 300 ps either side of each forwarded
# edge at the pins, for a 50% duty cycle. The link clocks' uncertainty is set to 0 here, so that
# a capture slack is the margin left inside that window.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set clock [get_clocks lnk${lane}_clk]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_clock_uncertainty -setup 0 -rise_from $clock -fall_to $clock
  set_clock_uncertainty -setup 0 -fall_from $clock -rise_to $clock
}

# the pin transition that triggers a register, by cell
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

# Late arrivals at a clock pin of the source's rising and falling edge, each counted from its own
# edge, and the source edge that gives the pin's active transition (the register's, unless given);
# empty where the clock does not reach it.
proc clock_arrivals {pin clock {edge ""}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  if {$edge eq ""} {
    set edge [active_edge $pin]
  }
  set result [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source - rise - fall]} continue
    if {$name ne $clock} continue
    set key [expr {$source eq "^" ? "rise" : "fall"}]
    set shift [expr {$source eq "^" ? 0.0 : $half}]
    foreach transition {rise fall} value [list $rise $fall] {
      if {$value eq "---"} continue
      dict set result $key [expr {$value - $shift}]
      if {$transition eq $edge} {
        dict set result active $key
      }
    }
  }
  if {![dict exists $result rise] || ![dict exists $result fall] || ![dict exists $result active]} {
    return {}
  }
  dict set result insertion [dict get $result [dict get $result active]]
  return $result
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set clock lnk${lane}_clk
  set sinks [all_registers -clock $clock -clock_pins]

  # insertion of every sink of the domain, and of the capture flops by the edge they capture on
  set domain {}
  set capture {}
  set distortion {}
  set capture_data [dict create rise {} fall {}]
  set unreached {}
  foreach pin $sinks {
    set arrivals [clock_arrivals $pin $clock]
    set name [get_full_name $pin]
    if {[llength $arrivals] == 0} {
      lappend unreached $name
      continue
    }
    lappend domain [dict get $arrivals insertion]
    set instance [get_full_name [get_property $pin instance]]
    if {![string match u_lane$lane/* $instance]
        || ![regexp $capture_pattern [string range $instance [string length u_lane$lane/] end]]} continue
    lappend capture [dict get $arrivals insertion]
    lappend distortion [expr {[dict get $arrivals fall] - [dict get $arrivals rise]}]
    set data [get_pins -quiet -of_objects [get_property $pin instance] -filter "lib_pin_name == D"]
    if {[llength $data] != 1} {
      lappend misses "$instance has no single data pin"
      continue
    }
    dict lappend capture_data [dict get $arrivals active] $data
  }
  if {[llength $unreached]} {
    lappend misses "$clock reaches [llength $unreached] register clock pins with no arrival, such as [lindex $unreached 0]"
  }
  if {[llength $capture] != $capture_flop_count} {
    lappend misses "$clock reaches [llength $capture] capture flops of u_lane$lane, not $capture_flop_count"
  }
  if {[llength $capture] == 0 || [llength $domain] == 0} {
    lappend misses "$clock has no timed capture flop or sink"
    continue
  }

  # the top's share, from the block pin to the lane's clock pin
  set lane_pin [clock_arrivals [get_pins u_lane$lane/lnk_clk] $clock rise]
  if {[llength $lane_pin] == 0 || [dict get $lane_pin active] ne "rise"} {
    lappend misses "$clock reaches the clock pin of u_lane$lane with no rising edge"
    set top_share 0.0
  } else {
    set top_share [dict get $lane_pin insertion]
  }

  # capture slack in the window, by the edge captured on
  set slacks {}
  foreach edge {rise fall} {
    set pins [dict get $capture_data $edge]
    if {[llength $pins] == 0} {
      lappend misses "u_lane$lane has no capture flop on the $edge edge"
      lappend slacks 0.0 0.0
      continue
    }
    foreach side {max min} {
      set worst ""
      foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || abs($slack) > 1e6} {
          lappend misses "[get_full_name $pin] has no [expr {$side eq "max" ? "setup" : "hold"}] check"
          continue
        }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq ""} { set worst 0.0 }
      if {$worst < 0} {
        lappend misses [format "u_lane%d %s capture %s slack %.1f ps" $lane $edge [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      }
      lappend slacks $worst
    }
  }

  set high [tcl::mathfunc::max {*}$capture]
  set low [tcl::mathfunc::min {*}$capture]
  set domain_high [tcl::mathfunc::max {*}$domain]
  set domain_low [tcl::mathfunc::min {*}$domain]
  lassign $slacks rise_setup rise_hold fall_setup fall_hold
  puts [format "clocks: %s lane=%d top=%.1f insertion=%.1f earliest=%.1f skew=%.1f flops=%d domain_skew=%.1f sinks=%d rise_flops=%d fall_flops=%d distortion_low=%.1f distortion_high=%.1f rise_setup=%.1f rise_hold=%.1f fall_setup=%.1f fall_hold=%.1f" \
    $corner $lane $top_share $high $low [expr {$high - $low}] [llength $capture] [expr {$domain_high - $domain_low}] \
    [llength $domain] [llength [dict get $capture_data rise]] [llength [dict get $capture_data fall]] \
    [tcl::mathfunc::min {*}$distortion] [tcl::mathfunc::max {*}$distortion] $rise_setup $rise_hold $fall_setup $fall_hold]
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

if {[llength $misses]} {
  puts "clocks: $corner fails, [llength $misses] misses:"
  foreach miss [lrange $misses 0 59] { puts "clocks: $corner miss: $miss" }
  exit 1
}
puts "clocks: $corner passed"
