set level $::env(LEVEL)
set tag "buffers: $level"

# both corners, each mode at each
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach lib [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS_$upper)] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $level

set modes {func shift capture}
set clock_tree_built [expr {$::env(STAGE) ne "5_placed"}]
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    set upper [string toupper $corner]
    define_scene ${mode}_$corner -mode $mode -liberty [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS_$upper)]
  }
}
read_spef $::env(SPEF)
foreach mode $modes {
  set_mode $mode
  read_sdc -mode $mode constraints/$level.$mode.sdc
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set_mode func

set misses {}

# names that the flow gives its cells, first match wins; the four repair kinds are counted in full
set repair_kinds {hold crosstalk_hold rebuffer load_slew max_length}
set name_kinds {
  hold          {^hold[0-9]+$}
  crosstalk_hold {^crosstalk_hold_[0-9]+$}
  rebuffer      {^rebuffer[0-9]+$}
  load_slew     {^load_slew[0-9]+$}
  max_length    {^(max_length|wire)[0-9]+$}
  remap         {^remap[0-9]+$}
  clone         {^clone_[0-9_]+$}
  port          {^(input|output)[0-9]+$|_input$}
  clock         {^(clkbuf_|core_|balance_|ahb_balance_|clock_branch|output_clock_|bank_clock|link_branch|link_capture)}
  count_delay   {^count_delay_}
  reset_chain   {^reset_lane_[0-9]+$}
  scan_enable   {^scan_en_inverter$}
  spare         {^spare_}
  synthesis     {^_[0-9]+_$}
}
set kind_titles {
  hold          "hold buffers"
  crosstalk_hold "hold buffers of the check's crosstalk reading"
  rebuffer      "setup rebuffers"
  load_slew     "slew and load buffers"
  max_length    "wire length buffers"
  remap         "gates rebuilt by setup repair"
  clone         "gates cloned by setup repair"
  port          "port buffers"
  clock         "clock tree cells"
  count_delay   "matched delay of the block count"
  reset_chain   "core reset chain down the lane column"
  scan_enable   "scan enable inverter"
  spare         "spare cells"
  synthesis     "synthesis cells"
}

proc name_kind {name} {
  foreach {kind pattern} $::name_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# every cell by kind; each buffer and inverter must have a kind, and each repair cell must be one
set kind_count [dict create]
set repair_count [dict create]
set unknown {}
set cell_total 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} continue
  # fill, decap and tap cells hold no logic, and the macros are counted apart
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_} $master]} continue
  incr cell_total
  set name [get_full_name $inst]
  set kind [name_kind $name]
  set buffer [expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}]
  if {$kind eq ""} {
    if {$buffer} {
      lappend unknown "$name ($master)"
    }
    continue
  }
  dict incr kind_count $kind
  if {$kind ni $repair_kinds} continue
  if {!$buffer} {
    lappend unknown "$name ($master), named as a repair buffer"
    continue
  }
  set vt [flavour $master]
  if {$vt eq ""} {
    lappend unknown "$name ($master), of no known threshold"
    continue
  }
  dict incr repair_count "$kind $vt"
  dict incr repair_count "$kind $master"
}
if {$cell_total == 0} {
  lappend misses "the netlist holds no standard cell"
}
if {[llength $unknown]} {
  lappend misses "buffers or inverters of no known kind: [llength $unknown], such as [join [lrange $unknown 0 4] {, }]"
}

# netlist helpers
proc output_pin {inst} {
  get_pins -quiet -of_objects $inst -filter "direction == output"
}

proc pin_name {pin} {
  get_property [get_property $pin liberty_port] name
}

proc is_hold {inst} {
  regexp {^hold[0-9]+$} [get_full_name $inst]
}

# the one driver of a net, a port standing as its pin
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

proc object_name {object} {
  if {$object eq ""} {
    return "nothing"
  }
  get_full_name $object
}

proc owner {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_full_name [get_property $pin instance]
}

# the worst path of a side in the first of the scene lists that times one, as {path slack scene}
proc worst_path {side scene_lists args} {
  foreach scenes $scene_lists {
    set worst {}
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay $side -scenes $scene {*}$args] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {[llength $worst] == 0 || $slack < [lindex $worst 1]} {
          set worst [list $path $slack $scene]
        }
      }
    }
    if {[llength $worst]} {
      return $worst
    }
  }
  return {}
}

# a hold path is classed by the func mode, and by the test modes where func times none
set class_scenes {func_fast {shift_fast capture_fast}}
set fast_scenes {func_fast shift_fast capture_fast}
set slow_scenes {func_slow shift_slow capture_slow}

proc path_pins {path} {
  lmap point [get_property $path points] { get_property $point pin }
}

proc through_scan_mux {path} {
  foreach pin [path_pins $path] {
    if {[get_property $pin is_port]} continue
    if {[string match *_scan_mux [owner $pin]] && [pin_name $pin] eq "B1"} {
      return 1
    }
  }
  return 0
}

proc clock_name {clock} {
  expr {$clock eq "" ? "unclocked" : [get_name $clock]}
}

# macros are the cells outside the kit, such as the banks and, in the top, the lanes
proc is_macro {inst} {
  expr {[get_property $inst is_macro] || ![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name]]}
}

proc is_scan_mux_input {pin} {
  expr {![get_property $pin is_port] && [pin_name $pin] eq "B1" && [string match *_scan_mux [owner $pin]]}
}

# the kind of cell that drives a hold chain
proc start_kind {source} {
  if {[get_property $source is_port]} {
    return port
  }
  set inst [get_property $source instance]
  set kind [name_kind [get_full_name $inst]]
  if {$kind in {port rebuffer load_slew max_length}} {
    return $kind
  }
  if {[get_property $inst is_sequential]} {
    return register
  }
  if {[is_macro $inst]} {
    return macro
  }
  if {[string match *_scan_mux [get_full_name $inst]]} {
    return "scan mux"
  }
  return logic
}

# the class of the end of a hold path, or "" for a pin that is none
proc end_class {pin path scene} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set inst [get_property $pin instance]
  set name [pin_name $pin]
  if {[is_macro $inst]} {
    return "macro pin ([get_property $inst ref_name])"
  }
  if {![get_property $inst is_sequential]} {
    return ""
  }
  if {$name eq "SI" && [llength [get_pins -quiet -of_objects $inst -filter "lib_pin_name == SE"]]} {
    return "scan hop"
  }
  if {$name eq "D" && [through_scan_mux $path]} {
    return "scan hop"
  }
  # data and reset pins by launch and capture clock, with the mode unless it is func
  set pin_classes {D D RESETN "reset removal" SETN "reset removal"}
  if {![dict exists $pin_classes $name]} {
    return ""
  }
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  set mode [lindex [split $scene _] 0]
  return "[dict get $pin_classes $name] $launch->$capture[expr {$mode eq "func" ? "" : " ($mode)"}]"
}

# A load of a hold chain as {class end path slack scene selection slow_slack}, or with the class "" where it has none:
# a register, macro or port pin is an end itself, the chain input of a scan mux is a scan hop, and any other
# pin is classed by the end of the worst hold path through it.
proc classify {load} {
  set name [get_full_name $load]
  if {[dict exists $::load_classes $name]} {
    return [dict get $::load_classes $name]
  }
  set selection [list -through $load]
  if {[get_property $load is_port]} {
    set selection [list -to $load]
  } elseif {![is_scan_mux_input $load]} {
    set inst [get_property $load instance]
    if {[get_property $inst is_sequential] || [is_macro $inst]} {
      set selection [list -to $load]
    }
  }
  lassign [worst_path min $::class_scenes {*}$selection] path - class_scene
  set class ""
  set end ""
  if {$path ne ""} {
    set end [get_property $path endpoint]
    if {[is_scan_mux_input $load]} {
      set class "scan hop"
    } elseif {[lindex $selection 0] eq "-to"} {
      set class [end_class $load $path $class_scene]
    } else {
      set class [end_class $end $path $class_scene]
      if {$class ne ""} {
        set class "through logic to $class"
      }
    }
  }
  # the worst hold of any mode at each corner
  lassign [worst_path min [list $::fast_scenes] {*}$selection] - slack scene
  set slow_slack [lindex [worst_path min [list $::slow_scenes] {*}$selection] 1]
  set result [list $class $end $path $slack $scene $selection $slow_slack]
  dict set ::load_classes $name $result
  return $result
}
set load_classes [dict create]

# Hold chains: each starts at a hold buffer whose driver is no hold buffer and takes in every hold buffer
# that it reaches, so that every hold buffer is in exactly one chain.
set heads {}
set hold_total 0
foreach inst [get_cells -quiet hold*] {
  if {![is_hold $inst]} continue
  incr hold_total
  set source [driver [get_pins -of_objects $inst -filter "direction == input"]]
  if {$source eq ""} {
    lappend misses "[get_full_name $inst] has no single driver"
    continue
  }
  if {[get_property $source is_port] || ![is_hold [get_property $source instance]]} {
    lappend heads [list $inst $source]
  }
}

set chains {}
set chained 0
foreach head $heads {
  lassign $head first source
  set buffers {}
  set loads {}
  set queue [list $first]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    lappend buffers $inst
    set net [get_nets -quiet -of_objects [output_pin $inst]]
    if {[llength $net] != 1} {
      lappend misses "[get_full_name $inst] drives no net"
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[is_hold [get_property $pin instance]]} {
        lappend queue [get_property $pin instance]
      } else {
        lappend loads $pin
      }
    }
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  incr chained [llength $buffers]
  if {[llength $loads] == 0} {
    lappend misses "the hold chain from [get_full_name $first] has no load"
    continue
  }
  set classes {}
  foreach load $loads {
    set found [classify $load]
    set class [lindex $found 0]
    if {$class eq ""} {
      set path [lindex $found 2]
      set reason [expr {$path eq "" ? "no hold path at FF" : "a hold path that ends at [object_name [lindex $found 1]]"}]
      lappend misses "the hold chain from [get_full_name $first] loads [object_name $load], of no known class, with $reason"
      set class unclassified
    }
    lappend classes $class
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes { + }]"}]
  lappend chains [list $class $first $source $buffers $loads]
}
if {$chained != $hold_total} {
  lappend misses "$chained of $hold_total hold buffers lie on a chain from a driver that is no hold buffer"
}

# chains, buffers and the worst hold slack by class
set by_class [dict create]
foreach chain $chains {
  lassign $chain class first source buffers loads
  dict update by_class $class entry {
    if {![info exists entry]} {
      set entry [dict create chains 0 buffers 0 longest 0 slack {} load {} slow_slack {}]
    }
    dict incr entry chains
    dict incr entry buffers [llength $buffers]
    if {[llength $buffers] > [dict get $entry longest]} {
      dict set entry longest [llength $buffers]
    }
    foreach load $loads {
      lassign [classify $load] - - - slack - - slow_slack
      if {$slack ne "" && ([dict get $entry slack] eq "" || $slack < [dict get $entry slack])} {
        dict set entry slack $slack
        dict set entry load $load
      }
      if {$slow_slack ne "" && ([dict get $entry slow_slack] eq "" || $slow_slack < [dict get $entry slow_slack])} {
        dict set entry slow_slack $slow_slack
      }
    }
  }
}

# Endpoints with both setup and hold repair: each end of a hold chain once, counted when one of its
# chains starts at the output of a setup rebuffer or a slew buffer, or when its worst setup path at SS
# over the three modes passes through a setup rebuffer.
set ends [dict create]
foreach chain $chains {
  lassign $chain class first source buffers loads
  set start [start_kind $source]
  foreach load $loads {
    lassign [classify $load] load_class end
    if {$load_class eq ""} continue
    set name [get_full_name $end]
    if {![dict exists $ends $name]} {
      dict set ends $name [dict create end $end class $load_class starts {}]
    }
    dict set ends $name starts [concat [dict get $ends $name starts] $start]
  }
}
set both [dict create]
proc tally {key class} {
  dict incr ::both "$key total"
  dict incr ::both "$key $class"
}
set end_classes {}
dict for {name entry} $ends {
  set class [dict get $entry class]
  lappend end_classes $class
  set starts [dict get $entry starts]
  tally endpoints $class
  set from_rebuffer [expr {"rebuffer" in $starts}]
  set from_slew [expr {"load_slew" in $starts}]
  set setup_path [lindex [worst_path max [list $slow_scenes] -to [dict get $entry end]] 0]
  set kinds {}
  if {$setup_path ne ""} {
    foreach pin [path_pins $setup_path] {
      if {![get_property $pin is_port]} {
        lappend kinds [name_kind [owner $pin]]
      }
    }
  } else {
    tally "no setup path" $class
  }
  set via_rebuffer [expr {"rebuffer" in $kinds}]
  set via_slew [expr {"load_slew" in $kinds}]
  if {$from_rebuffer} { tally "chain from a rebuffer" $class }
  if {$from_slew} { tally "chain from a slew buffer" $class }
  if {$via_rebuffer} { tally "setup path through a rebuffer" $class }
  if {$via_slew} { tally "setup path through a slew buffer" $class }
  if {$from_rebuffer || $from_slew || $via_rebuffer} { tally "setup and hold repair" $class }
}

# tables
proc rule {widths} {
  join [lmap width $widths { string repeat = $width }] "  "
}
proc row {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format %-${width}s $cell]
  }
  string trimright [join $text "  "]
}
proc table {title headings rows} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach cells $rows {
    set index 0
    foreach cell $cells {
      if {[string length $cell] > [lindex $widths $index]} {
        lset widths $index [string length $cell]
      }
      incr index
    }
  }
  set lines [list $title "" [rule $widths] [row $widths $headings] [rule $widths]]
  foreach cells $rows {
    lappend lines [row $widths $cells]
  }
  lappend lines [rule $widths] ""
  join $lines \n
}
proc count {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

set out {}
set rows {}
set totals {0 0 0 0}
foreach kind $repair_kinds {
  set figures [lmap vt {R L SL} { count $repair_count "$kind $vt" }]
  lappend rows [list $kind {*}$figures [tcl::mathop::+ {*}$figures]]
  set totals [lmap total $totals value [list {*}$figures [tcl::mathop::+ {*}$figures]] { expr {$total + $value} }]
}
lappend rows [list total {*}$totals]
lappend out [table "$level: repair buffers by threshold" {kind R L SL total} $rows]

set masters [lsort -unique [lmap key [dict keys $repair_count] { lindex $key 1 }]]
set masters [lsearch -all -inline -not -regexp $masters {^(R|L|SL)$}]
# by type, then drive strength
set masters [lsort -command {apply {{a b} {
  if {![regexp {^([A-Z]+)x([0-9]+)} $a -> type_a size_a] || ![regexp {^([A-Z]+)x([0-9]+)} $b -> type_b size_b]} {
    return [string compare $a $b]
  }
  if {$type_a ne $type_b} { return [string compare $type_a $type_b] }
  if {$size_a != $size_b} { return [expr {$size_a - $size_b}] }
  string compare $a $b
}}} $masters]
set rows [lmap master $masters { list $master {*}[lmap kind $repair_kinds { count $repair_count "$kind $master" }] }]
lappend out [table "$level: repair buffers by master" [list master {*}$repair_kinds] $rows]

set rows [lmap {kind title} $kind_titles { list $kind $title [count $kind_count $kind] }]
lappend out [table "$level: cells by the flow's names" {prefix kind cells} $rows]

set rows {}
set sum {0 0}
foreach class [lsort [dict keys $by_class]] {
  set entry [dict get $by_class $class]
  set slacks [lmap key {slack slow_slack} {
    set slack [dict get $entry $key]
    expr {$slack eq "" ? "--" : [format %.1f $slack]}
  }]
  set load [dict get $entry load]
  lappend rows [list $class [dict get $entry chains] [dict get $entry buffers] [dict get $entry longest] {*}$slacks \
    [expr {$load eq "" ? "--" : [get_full_name $load]}]]
  set sum [list [expr {[lindex $sum 0] + [dict get $entry chains]}] [expr {[lindex $sum 1] + [dict get $entry buffers]}]]
}
lappend rows [list total {*}$sum]
lappend out [table "$level: hold chains by end" {end chains buffers longest {hold FF (ps)} {hold SS (ps)} {worst load at FF}} $rows]

# hold buffers by end and by the kind of cell that drives the chain
set start_kinds {port register macro "scan mux" logic rebuffer load_slew max_length}
set by_start [dict create]
foreach chain $chains {
  lassign $chain class first source buffers loads
  dict incr by_start "$class|[start_kind $source]" [llength $buffers]
  dict incr by_start "total|[start_kind $source]" [llength $buffers]
}
set rows [lmap class [list {*}[lsort [dict keys $by_class]] total] {
  list $class {*}[lmap kind $start_kinds { count $by_start "$class|$kind" }]
}]
lappend out [table "$level: hold buffers by end and by the driver of their chain" [list end {*}$start_kinds] $rows]

# chains by the hold that they keep at FF, as a measure of padding left over from earlier stages
set bounds {10 20 50 100}
set bins [dict create]
foreach chain $chains {
  lassign $chain class first source buffers loads
  set least ""
  foreach load $loads {
    set slack [lindex [classify $load] 3]
    if {$slack ne "" && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  if {$least eq ""} continue
  set bin [llength $bounds]
  foreach bound $bounds {
    if {$least < $bound} {
      set bin [lsearch $bounds $bound]
      break
    }
  }
  dict incr bins "chains $bin"
  dict incr bins "buffers $bin" [llength $buffers]
}
set rows {}
set low 0
foreach bound [list {*}$bounds ""] {
  set bin [llength $rows]
  set range [expr {$bound eq "" ? "$low or more" : $bin == 0 ? "under $bound" : "$low to $bound"}]
  lappend rows [list $range [count $bins "chains $bin"] [count $bins "buffers $bin"]]
  set low $bound
}
lappend out [table "$level: hold chains by their worst hold at FF" {{hold (ps)} chains buffers} $rows]

set keys {endpoints "chain from a rebuffer" "chain from a slew buffer" "setup path through a rebuffer" \
  "setup path through a slew buffer" "no setup path" "setup and hold repair"}
set rows [lmap class [list {*}[lsort -unique $end_classes] total] {
  list $class {*}[lmap key $keys { count $both "$key $class" }]
}]
lappend out [table "$level: ends of hold chains with setup repair" \
  {end ends {chain from rebuffer} {chain from slew buffer} {setup via rebuffer} {setup via slew buffer} {no setup path} {both repairs}} $rows]

set file [open $::env(REPORT) w]
puts $file [join $out \n]
close $file

# the worst hold path of every class that holds a twentieth of the hold buffers at least
set file [open $::env(PATHS) w]
dict for {class entry} $by_class {
  if {[dict get $entry buffers] * 20 < $hold_total || [dict get $entry load] eq ""} continue
  lassign [classify [dict get $entry load]] - end path slack scene selection
  puts $file "$level: worst hold path of the class $class, scene $scene"
  with_output_to_variable report [list report_checks -path_delay min -format full_clock_expanded -scenes $scene \
    -digits 1 {*}$selection]
  puts $file $report
}
close $file

puts "$tag $cell_total standard cells, $hold_total hold buffers on [llength $chains] chains"
if {[llength $misses]} {
  puts "$tag fails, [llength $misses] misses:"
  foreach miss [lrange $misses 0 19] {
    puts "$tag miss: $miss"
  }
  exit 1
}
puts "$tag passed"
