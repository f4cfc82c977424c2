# limits of the specification, in ps
set core_insertion_limit 600
set core_skew_limit 100
set capture_insertion_limit 200
set capture_skew_limit 30
set link_skew_limit 80
set decision_offset_limit 30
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

# every mode in the session; the port budgets follow the mean clock arrival once the top has its tree
set modes {func shift capture}
set clock_tree_built [expr {$::env(TOP_STAGE) ne "5_placed"}]
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libs
}
# parasitics once every scene stands, so that each scene times with them
read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}

# every driver of a load has parasitics, tie cells aside
set misses {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    lappend misses "the annotation report names $name, which is no pin or port"
    continue
  }
  if {![get_property $pin is_port]} {
    set inputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"]
    if {[llength $inputs] == 0} continue
  }
  set net [get_property $pin net]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  lappend bare [get_full_name $pin]
}
puts "flat: $corner [llength $bare] drivers of loads have no parasitics"
if {[llength $bare]} {
  lappend misses "[llength $bare] drivers of loads have no parasitics, such as [lrange $bare 0 4]"
}

foreach mode $modes {
  read_sdc -mode $mode constraints/cde_top.$mode.sdc
}

set capture_pattern [apply {{} { source flow/cde_lane.tcl; return $capture_flops }}]

# The lane's own crossing exceptions and bank derates are written against its ports and reach no
# lane when the top's constraints are read, so they are applied to every lane instance here.
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set first_stages [get_pins -quiet {u_lane*/*sync.stage[0]*/D}]
  if {[llength $first_stages] == 0} {
    lappend misses "$mode: no first synchronizer stage found in the lanes"
    continue
  }
  set_max_delay 1000 -ignore_clock_latency -to $first_stages
  # the lane's shift constraints keep these hold checks, since its first stages take the chain on D there
  if {$mode ne "shift"} {
    set_false_path -hold -to $first_stages
  }
  # in the test modes the reset ports keep the two periods that the top's constraints give them, into the lanes too
  if {$mode ne "func"} {
    set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn lnk*_rst_n}] -to $first_stages
  }
}
set_mode func
set count_stages [get_pins -quiet {u_lane*/*count_sync.stage[0]*/D}]
if {[llength $count_stages] != 3 * $lanes} {
  lappend misses "found [llength $count_stages] first stages of the block count synchronizers, not [expr {3 * $lanes}]"
} else {
  set_max_delay 700 -ignore_clock_latency -to $count_stages
}

# the mean register arrival from which the output budgets count, by which the top's layout is compared (not judged)
foreach mode $modes clock {core_clk scan_clk scan_clk} {
  set_mode $mode
  puts [format "flat: %s %s %s mean register arrival %.1f ps (not judged)" $corner $mode $clock [mean_clock_arrival $clock $mode]]
}
set_mode func

# slack by mode
foreach mode $modes {
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -scene $mode]
    set total [total_negative_slack -$side -scene $mode]
    if {abs($worst) > 1e6} {
      lappend misses "$mode: no $check check is timed"
      continue
    }
    if {$worst < 0} {
      lappend misses [format "%s: %s slack %.1f ps" $mode $check $worst]
    }
    lappend figures [format "%s wns %.1f ps tns %.1f ps" $check $worst $total]
  }
  puts "flat: $corner $mode [join $figures {, }]"
  foreach {name ports} {"east outputs" {outx_* outy_*} "AHB outputs" {hrdata* hreadyout hresp}} {
    set ends [sta::find_timing_paths -to [get_ports $ports] -path_delay min -scenes $mode -group_path_count 1]
    if {[llength $ends]} {
      puts [format "flat: %s %s %s hold %.1f ps (not judged apart)" $corner $mode $name [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
  report_checks -scenes $mode -path_delay max -format end -group_path_count 5
  report_checks -scenes $mode -path_delay min -format end -group_path_count 5
  report_checks -scenes $mode -path_delay min_max -format full_clock -digits 1
}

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
  puts [format "flat: %s core_clk insertion %.1f ps (limit %d) at %s, skew %.1f ps (limit %d) over %d sinks, earliest %.1f ps at %s" \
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
  puts [format "flat: %s lane %d %s capture insertion %.1f ps (limit %d), skew %.1f ps (limit %d) over %d flops, domain skew %.1f ps (limit %d) over %d sinks" \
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
  puts [format "flat: %s lane %d core_clk pin arrival %.1f ps late, %.1f ps early (not judged)" $corner $lane $late $early]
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
      puts [format "offset: %s lane %d bit %d %s: core clock %.1f ps less setup %.1f ps, link clock to data %.1f ps" \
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
  puts [format "flat: %s lane %d decision offset %.1f to %.1f ps (limit +-%d)" $corner $lane $low $high $decision_offset_limit]
  puts [format "flat: %s lane %d decision window with on-chip variation %.1f to %.1f ps (not judged)" $corner $lane \
    [tcl::mathfunc::min {*}$windows] [tcl::mathfunc::max {*}$windows]]
  if {abs($low) > $decision_offset_limit || abs($high) > $decision_offset_limit} {
    lappend misses [format "u_lane%d decision offset %.1f to %.1f ps is outside +-%d ps" $lane $low $high $decision_offset_limit]
  }
}

# delay of one count chain buffer in lane 0, by master, from which the chain is set (not judged)
set chain_delays {}
foreach cell [get_cells -quiet u_lane0/count_delay_0_*] {
  set figures {}
  foreach direction {input output} {
    set pin [get_pins -of_objects $cell -filter "direction == $direction"]
    with_output_to_variable text [list report_arrival -scene func -digits 3 $pin]
    if {[regexp -line "^\\(lnk0_clk v\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> - rise - fall]} {
      lappend figures [expr {($rise + $fall) / 2}]
    }
  }
  if {[llength $figures] == 2} {
    dict lappend chain_delays [get_property $cell ref_name] [expr {[lindex $figures 1] - [lindex $figures 0]}]
  }
}
if {[dict size $chain_delays] == 0} {
  lappend misses "u_lane0 has no timed count chain buffer"
}
dict for {master delays} $chain_delays {
  puts [format "flat: %s count chain %s %.1f ps, mean of %d" $corner $master \
    [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [llength $delays]]
}

if {[llength $misses]} {
  puts "flat: $corner fails, [llength $misses] misses:"
  foreach miss [lrange $misses 0 59] { puts "flat: $corner miss: $miss" }
  exit 1
}
puts "flat: $corner passed"
