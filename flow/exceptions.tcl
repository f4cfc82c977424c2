set level $::env(LEVEL)
set mode $::env(MODE)
set tag "exceptions: $level $mode"

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# The hold false paths are recorded while the constraints are read and kept from the timer, so that
# every path that they would cut is timed in this session.
set exceptions {}
set multicycles {}
rename set_false_path timed_false_path
rename set_multicycle_path timed_multicycle_path
proc set_false_path {args} {
  if {"-setup" in $args && "-hold" ni $args} {
    timed_false_path {*}$args
  } else {
    lappend ::exceptions $args
  }
}
proc set_multicycle_path {args} {
  lappend ::multicycles $args
  timed_multicycle_path {*}$args
}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
rename set_false_path ""
rename timed_false_path set_false_path
rename set_multicycle_path ""
rename timed_multicycle_path set_multicycle_path

set misses {}
foreach words $multicycles {
  lappend misses "a multicycle path has no proof here: set_multicycle_path [lmap word $words { object_names $word }]"
}
if {[llength $exceptions] == 0} {
  lappend misses "the constraints hold no hold false path, or it was not seen as they were read"
}

# netlist helpers
proc object_names {word} {
  if {[llength $word] && [sta::is_object [lindex $word 0]]} {
    return [lmap object $word { get_full_name $object }]
  }
  return $word
}

proc pin_name {pin} {
  get_property [get_property $pin liberty_port] name
}

proc cell_pin {inst name} {
  get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"
}

proc logic_value {pin} {
  sta::pin_sim_logic_value $pin
}

# spare flops are on no chain and have their clock tied off
proc is_scan_flop {inst} {
  expr {[get_property $inst is_sequential] && [llength [cell_pin $inst SE]] && [llength [cell_pin $inst SI]]
    && ![string match spare_* [get_name $inst]]}
}

# the one driver of the net on a pin, a port standing as its pin
proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return ""
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    return ""
  }
  lindex $drivers 0
}

# {source inversions}: the pin back to the first driver that is no buffer or inverter
proc trace_back {pin} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set source [driver $pin]
    if {$source eq "" || [get_property $source is_port]} {
      return [list $source $inversions]
    }
    set inst [get_property $source instance]
    if {[get_property $inst is_inverter]} {
      incr inversions
    } elseif {![get_property $inst is_buffer]} {
      return [list $source $inversions]
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  return [list "" $inversions]
}

# {load inversions} pairs: the pin forward to every load that is no buffer or inverter
proc trace_forward {pin {inversions 0}} {
  set loads {}
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_property $load instance]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set more [expr {$inversions + [get_property $inst is_inverter]}]
      lappend loads {*}[trace_forward [get_pins -of_objects $inst -filter "direction == output"] $more]
    } else {
      lappend loads [list $load $inversions]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads [list $port $inversions]
  }
  return $loads
}

proc is_port_named {pin pattern} {
  expr {$pin ne "" && [get_property $pin is_port] && [string match $pattern [get_full_name $pin]]}
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# the state that an active clear or set pin forces
set forced_state {RESETN 0 SETN 1}
# outputs by whether they give the state inverted
set output_inversion {Q 0 QN 1}

# A two-flop reset synchronizer around a register, as {first last port}, or "": both flops are cleared
# from the same port through buffers only, share their clock, the first takes a constant unlike its
# cleared state and drives only the second, which sees its own cleared state while the first is cleared.
proc reset_synchronizer {inst} {
  if {[llength [reset_stages $inst]] == 0} {
    return ""
  }
  set data [cell_pin $inst D]
  if {[logic_value $data] in {0 1}} {
    set first $inst
    set outputs [lmap pair [trace_forward [output_pin $first]] { lindex $pair 0 }]
    set output [lindex $outputs 0]
    if {[llength $outputs] != 1 || [get_property $output is_port] || [pin_name $output] ne "D"} {
      return ""
    }
    set last [get_property $output instance]
  } else {
    set last $inst
    set source [lindex [trace_back $data] 0]
    if {$source eq "" || [get_property $source is_port]} {
      return ""
    }
    set first [get_property $source instance]
  }
  set first_stage [reset_stages $first]
  set last_stage [reset_stages $last]
  if {[llength $first_stage] == 0 || [llength $last_stage] == 0} {
    return ""
  }
  lassign $first_stage - first_port first_state
  lassign $last_stage - last_port last_state
  if {[get_full_name $first_port] ne [get_full_name $last_port]} {
    return ""
  }
  if {[clock_names [cell_pin $first CLK]] ne [clock_names [cell_pin $last CLK]]} {
    return ""
  }
  set constant [logic_value [cell_pin $first D]]
  if {$constant ni {0 1} || $constant == $first_state} {
    return ""
  }
  set output [output_pin $first]
  set loads [trace_forward $output]
  if {[llength $loads] != 1} {
    return ""
  }
  lassign [lindex $loads 0] load inversions
  if {[get_property $load is_port] || [get_full_name $load] ne [get_full_name [cell_pin $last D]]} {
    return ""
  }
  set seen [expr {($first_state + [dict get $::output_inversion [pin_name $output]] + $inversions) % 2}]
  if {$seen != $last_state} {
    return ""
  }
  list $first $last $first_port
}

# {clear port state} of a register with one active clear or set pin driven from a port through
# buffers only, the other held inactive
proc reset_stages {inst} {
  if {![get_property $inst is_sequential] || [llength [output_pin $inst]] != 1} {
    return {}
  }
  set active {}
  foreach name [dict keys $::forced_state] {
    set pin [cell_pin $inst $name]
    if {[llength $pin] == 0} continue
    set value [logic_value $pin]
    if {$value eq "1"} continue
    if {$value eq "0"} {
      return {}
    }
    lappend active $pin
  }
  if {[llength $active] != 1} {
    return {}
  }
  set clear [lindex $active 0]
  lassign [trace_back $clear] port inversions
  if {$port eq "" || ![get_property $port is_port] || $inversions % 2} {
    return {}
  }
  list $clear $port [dict get $::forced_state [pin_name $clear]]
}

proc output_pin {inst} {
  get_pins -quiet -of_objects $inst -filter "direction == output"
}

# the scan enable of a flop, from the scan_en port through buffers and an even number of inverters, at 1
proc scan_enable_held {inst} {
  set enable [cell_pin $inst SE]
  lassign [trace_back $enable] source inversions
  expr {[is_port_named $source scan_en] && $inversions % 2 == 0 && [logic_value $enable] eq "1"}
}

# While the chains shift, what they hold depends on the scan inputs and on themselves alone: every scan
# flop takes its scan input from a scan flop, a scan_in port or a lane's scan_out pin, through buffers
# and inverters only, with its scan enable at 1 and a clock on its clock pin, every scan_out port is
# driven so, and every cell on a clock path has its other inputs held or, as a clock gate, its test
# enable at 1.
proc chain_problems {} {
  set problems {}
  set scan_flops 0
  foreach inst [get_cells *] {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    set name [get_full_name $inst]
    if {![scan_enable_held $inst]} {
      lappend problems "$name does not take its scan enable from scan_en through buffers, or not at 1"
    }
    if {![chain_source [lindex [trace_back [cell_pin $inst SI]] 0]]} {
      lappend problems "$name takes its scan input from neither a scan flop nor a scan input"
    }
    if {![sta::is_clock [cell_pin $inst CLK]]} {
      lappend problems "$name has a clock pin that no clock reaches"
    }
  }
  foreach port [get_ports -quiet scan_out*] {
    if {![chain_source [lindex [trace_back $port] 0]]} {
      lappend problems "[get_full_name $port] is driven by neither a scan flop nor a lane's chain"
    }
  }
  set gates 0
  set clock_cells 0
  foreach inst [get_cells *] {
    set carried [lmap pin [output_pin $inst] { if {[sta::is_clock $pin]} { set pin } else continue }]
    if {[llength $carried] == 0} continue
    incr clock_cells
    if {[get_property $inst is_clock_gate]} {
      incr gates
      set test [cell_pin $inst SE]
      if {[llength $test] != 1 || [logic_value $test] ne "1"} {
        lappend problems "clock gate [get_full_name $inst] is not held open by its test enable"
      }
      continue
    }
    if {[get_property $inst is_sequential]} {
      lappend problems "register [get_full_name $inst] drives a clock"
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin] || [logic_value $pin] in {0 1}} continue
      lappend problems "[get_full_name $pin] is on a clock path and is not held"
    }
  }
  if {$scan_flops == 0} {
    lappend problems "no scan flop found"
  }
  puts "$::tag chains: $scan_flops scan flops, $clock_cells cells on clock paths of which $gates clock gates,\
    [llength $problems] problems"
  return $problems
}

proc chain_source {pin} {
  if {$pin eq ""} {
    return 0
  }
  if {[get_property $pin is_port]} {
    return [string match {scan_in*} [get_full_name $pin]]
  }
  set inst [get_property $pin instance]
  if {[get_property $inst ref_name] eq "cde_lane"} {
    return [string match {scan_out*} [pin_name $pin]]
  }
  is_scan_flop $inst
}

set chains_checked 0
set chains_shift_alone 0
proc chains_shift_alone {} {
  if {!$::chains_checked} {
    set ::chains_checked 1
    set problems [chain_problems]
    foreach problem [lrange $problems 0 19] {
      puts "$::tag chains: $problem"
    }
    set ::chains_shift_alone [expr {[llength $problems] == 0}]
  }
  return $::chains_shift_alone
}

# The reason that makes each same-clock hold check of an endpoint meaningless, as {name text}, or "".
proc reason {end starts} {
  if {[get_property $end is_port]} {
    return ""
  }
  set inst [get_property $end instance]
  set name [pin_name $end]
  set scan_mode [expr {[logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"}]

  # a scan flop that takes its scan input
  if {$scan_mode && $name eq "D" && [is_scan_flop $inst] && [scan_enable_held $inst]} {
    return {scan-input "scan flop whose scan enable is scan_en at 1, so it takes SI"}
  }

  # a flop that no chain reads while the chains shift
  if {$scan_mode && $name eq "D" && [get_property $inst is_sequential] && ![is_scan_flop $inst]
      && [chains_shift_alone]} {
    return {unscanned "on no scan chain, and the chains shift without reading it"}
  }

  # release of a reset synchronizer from its own port
  if {$name in [dict keys $::forced_state]} {
    set synchronizer [reset_synchronizer $inst]
    if {$synchronizer ne ""} {
      lassign $synchronizer first last port
      set others [lmap start $starts { if {[get_full_name $start] eq [get_full_name $port]} continue; set start }]
      if {[llength $others] == 0} {
        set stage [expr {[get_full_name $inst] eq [get_full_name $first] ? "first" : "second"}]
        return [list reset-release "$stage stage of the reset synchronizer of [get_full_name $port]"]
      }
    }
  }

  # a first synchronizer stage behind a reset synchronizer, whose output falls asynchronously; the next
  # flop of a chain, which takes D in this mode, is no load
  if {$name eq "D" && [get_property $inst is_sequential]} {
    set loads [lmap pair [trace_forward [output_pin $inst]] {
      set load [lindex $pair 0]
      if {![get_property $load is_port] && [pin_name $load] eq "SI"
          && [logic_value [cell_pin [get_property $load instance] SE]] eq "0"} continue
      set pair
    }]
    set second [expr {[llength $loads] == 1 ? [lindex $loads 0 0] : ""}]
    if {$second ne "" && ![get_property $second is_port] && [pin_name $second] eq "D"
        && [clock_names [cell_pin [get_property $second instance] CLK]] eq [clock_names [cell_pin $inst CLK]]} {
      set ports {}
      foreach start $starts {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
          set ports {}
          break
        }
        set synchronizer [reset_synchronizer [get_property $start instance]]
        set stage [get_full_name [get_property $start instance]]
        if {$synchronizer eq "" || [get_full_name [lindex $synchronizer 1]] ne $stage} {
          set ports {}
          break
        }
        lappend ports [get_full_name [lindex $synchronizer 2]]
      }
      if {[llength $ports]} {
        return [list after-reset "first of two stages, sampling the output of the reset synchronizer of [lsort -unique $ports]"]
      }
    }
  }
  return ""
}

# objects of an exception by kind
proc resolve {items} {
  set objects {}
  foreach item $items {
    if {[sta::is_object $item]} {
      lappend objects $item
      continue
    }
    set found [concat [get_clocks -quiet $item] [get_ports -quiet $item] [get_pins -quiet $item]]
    if {[llength $found] == 0} {
      error "$item names no clock, port or pin"
    }
    lappend objects {*}$found
  }
  return $objects
}

set path_limit 100000
set counts [dict create endpoints 0 untimed 0 crossing 0 same 0 unclassified 0]
set reasons [dict create]
set index 0
foreach words $exceptions {
  incr index
  set from {}
  set to {}
  set unsupported {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -from { lappend from {*}[lindex $words [incr i]] }
      -to { lappend to {*}[lindex $words [incr i]] }
      -hold - -setup {}
      -comment { incr i }
      default { lappend unsupported $word }
    }
  }
  set shown "set_false_path [lmap word $words { if {[string match -* $word]} { set word } else { llength [object_names $word] } }]"
  if {[llength $unsupported]} {
    lappend misses "exception $index ($shown) uses [join $unsupported {, }], which this proof does not follow"
    continue
  }
  if {[catch { set from [resolve $from]; set to [resolve $to] } message]} {
    lappend misses "exception $index ($shown): $message"
    continue
  }
  if {("-from" in $words && [llength $from] == 0) || ("-to" in $words && [llength $to] == 0) || [llength [concat $from $to]] == 0} {
    lappend misses "exception $index ($shown) names no object"
    continue
  }
  set from_clocks [lmap object $from { if {[sta::object_type $object] eq "Clock"} { get_name $object } else continue }]
  set to_clocks [lmap object $to { if {[sta::object_type $object] eq "Clock"} { get_name $object } else continue }]
  set from_others [lmap object $from { if {[sta::object_type $object] eq "Clock"} continue; set object }]
  set to_others [lmap object $to { if {[sta::object_type $object] eq "Clock"} continue; set object }]
  set kinds [lsort -unique [lmap object [concat $from_others $to_others] { sta::object_type $object }]]
  if {[llength [lsearch -all -inline -not -regexp $kinds {^(Pin|Port)$}]]} {
    lappend misses "exception $index ($shown) names objects of kind $kinds, which this proof does not follow"
    continue
  }
  set from_names [lmap object $from_others {
    get_full_name [expr {[get_property $object is_port] ? $object : [get_property $object instance]}]
  }]

  # every endpoint with a hold check that the exception covers
  set selection {}
  if {[llength $from]} { lappend selection -from $from }
  if {[llength $to]} { lappend selection -to $to }
  set ends [dict create]
  set paths [find_timing_paths {*}$selection -path_delay min -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $paths] >= $path_limit} {
    lappend misses "exception $index ($shown) covers $path_limit endpoints or more"
    continue
  }
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
  set untimed {}
  foreach object $to_others {
    if {![dict exists $ends [get_full_name $object]]} {
      lappend untimed [get_full_name $object]
    }
  }
  if {[dict size $ends] == 0 && [llength $untimed] == 0} {
    lappend misses "exception $index ($shown) covers no endpoint"
    continue
  }
  dict incr counts endpoints [expr {[dict size $ends] + [llength $untimed]}]
  dict incr counts untimed [llength $untimed]
  foreach name $untimed {
    puts "$tag untimed $name: no path is timed to it"
  }
  set exception_same 0
  set exception_crossing 0

  # clocks on both sides and none in common: no path inside one clock
  if {[llength $from_clocks] && [llength $to_clocks] && [llength $from_others] == 0 && [llength $to_others] == 0} {
    set common [lmap clock $from_clocks { if {$clock in $to_clocks} { set clock } else continue }]
    if {[llength $common] == 0} {
      dict incr counts crossing [dict size $ends]
      puts "$tag exception $index ($shown, from $from_clocks to $to_clocks): [dict size $ends] endpoints, none inside one clock"
      continue
    }
  }

  # the startpoints in the endpoint's own clock, each timed without the exception
  dict for {end_name end} $ends {
    set starts {}
    set worst ""
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      set owner [get_full_name [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]]
      if {[llength $from_others] && $owner ni $from_names} continue
      set inside 0
      foreach path [find_timing_paths -from $start -to $end -path_delay min -group_path_count 32 -endpoint_path_count 32] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq ""} continue
        set clock [get_name $launch]
        if {$clock ne [get_name $capture]} continue
        if {[llength $from_clocks] && $clock ni $from_clocks} continue
        if {[llength $to_clocks] && $clock ni $to_clocks} continue
        set inside 1
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$inside} {
        lappend starts $start
      }
    }
    if {[llength $starts] == 0} {
      incr exception_crossing
      continue
    }
    incr exception_same
    set start_names [lmap start $starts { get_full_name $start }]
    set shown_starts "[lrange $start_names 0 1][expr {[llength $starts] > 2 ? " and [expr {[llength $starts] - 2}] more" : ""}]"
    set found [reason $end $starts]
    if {$found eq ""} {
      dict incr counts unclassified
      lappend misses "$end_name, from $start_names in the same clock, has no reason (hold slack [format %.1f $worst] ps without the exception)"
      continue
    }
    lassign $found name text
    dict incr reasons $name
    puts [format "%s %s %s: %s; from %s (hold slack %.1f ps without the exception)" $tag $name $end_name $text $shown_starts $worst]
  }
  dict incr counts same $exception_same
  dict incr counts crossing $exception_crossing
  puts "$tag exception $index ($shown): [expr {[dict size $ends] + [llength $untimed]}] endpoints,\
    $exception_same with paths inside one clock, $exception_crossing with paths from other clocks only, [llength $untimed] untimed"
}

set figures [join [lmap name [lsort [dict keys $reasons]] { format "%s %d" $name [dict get $reasons $name] }] {, }]
puts [format "%s: %d hold false paths, %d endpoints: %d inside one clock (%s), %d from other clocks only, %d untimed; %d unclassified" \
  $tag [llength $exceptions] [dict get $counts endpoints] [dict get $counts same] [expr {$figures eq "" ? "none" : $figures}] \
  [dict get $counts crossing] [dict get $counts untimed] [dict get $counts unclassified]]

if {[llength $misses]} {
  puts "$tag fails, [llength $misses] misses:"
  foreach miss [lrange $misses 0 59] {
    puts "$tag miss: $miss"
  }
  exit 1
}
puts "$tag passed"
