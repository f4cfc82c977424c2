proc run_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    source $::env(PNR_HOOKS)/$name.tcl
  }
}

set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/$level.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# one corner a session, the slow one for placement; repair after the tree takes the slow and the fast one together
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set upper [string toupper $name]
  foreach lib [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS_${upper})] {
    if {[llength $corners] > 1} {
      read_liberty -corner $name $lib
    } else {
      read_liberty $lib
    }
  }
}

# the platform keeps its thin cells out for congestion, and flops without a scan twin stay out as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_verilog $::env(INPUT)
  link_design $level
}
# Given parasitics are read ahead of each mode's constraints, as the sign-off reads them. A port budget
# counts from the register that at_mean_arrival finds at the mean clock arrival when the constraints are
# read, and one found without wires put the cfb inputs' hold up to 7.4 ps below the sign-off's reading.
if {[info exists ::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
}

# port budgets follow the tree once it stands (at_mean_arrival of the sign-off's SDC procedures)
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
if {[info exists ::env(TEST_SDCS)]} {
  # every mode once the tree stands, so that repair sees the hold of the test modes too; each test mode gets
  # a scene at each corner, and commands that name no scene go to the func mode
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  set test_outside {}
  foreach sdc $::env(TEST_SDCS) {
    # constraints/LEVEL.MODE.sdc
    set mode [lindex [split [file tail $sdc] .] end-1]
    # the scenes come first, since the port budgets of a test mode follow its own clock arrivals
    set_mode $mode
    foreach name $corners {
      set upper [string toupper $name]
      define_scene ${mode}_$name -mode $mode -liberty [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS_${upper})]
      if {[info exists ::env(PARASITICS)]} {
        read_spef -corner ${mode}_$name $::env(PARASITICS)
      }
    }
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
    dict set test_outside $mode $scan_outside
  }
  set_mode func
} else {
  read_sdc $::env(SDC)
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
source $::env(SET_RC_TCL)
# the platform takes clock wires at 51 ohm/um; the tree will run on M5, which has 19
set_wire_rc -clock -layer M5
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Flat timing takes the output budgets from the mean register of both levels, and the lanes' registers
# arrive well after the top's own. Each lane's registers join the mean at their clock pin's arrival plus the
# lane's own mean behind that pin (flow/views.tcl), and the minimum output delay moves by the difference
# between that mean and the reference register, at the corner where it is largest. The reference register
# is chosen as the constraints are read, before any wire is estimated, so only the difference counts.
if {[info exists ::env(LANE_SINKS)] && $::env(LANE_SINKS) ne ""} {
  set lane_sinks {}
  foreach file $::env(LANE_SINKS) {
    set name [lindex [split [file rootname [file tail $file]] _] end]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line port count mean
      dict set lane_sinks $name $port [list $count $mean]
    }
    close $channel
  }
  proc midway_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      return ""
    }
    expr {($early + $late) / 2}
  }
  # the reference as {-clock CLOCK -reference_pin PIN}, and the mode's scenes with their corners
  proc flat_reference_shift {reference scenes} {
    set clock [lindex $reference [lsearch $reference -clock]+1]
    set at [lsearch $reference -reference_pin]
    if {$at < 0} { return 0.0 }
    set reference_pin [get_full_name [lindex $reference $at+1]]
    set found [::clock_arrival::sinks $clock]
    set shift ""
    dict for {scene corner} $scenes {
      if {![dict exists $found $scene]} { error "read: no sinks of $clock in scene $scene" }
      set total 0.0
      set count 0
      set reference_latency ""
      dict for {pin latency} [dict get $found $scene] {
        set total [expr {$total + $latency}]
        incr count
        if {[get_full_name $pin] eq $reference_pin} { set reference_latency $latency }
      }
      if {$reference_latency eq ""} { error "read: $reference_pin is no sink of $clock in scene $scene" }
      set own_mean [expr {$total / $count}]
      set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      set pins {}
      foreach lane [get_cells -filter "ref_name == cde_lane" *] {
        dict for {port figures} [dict get $::lane_sinks $corner] {
          set arrival [midway_arrival [get_pins [get_full_name $lane]/$port] $clock $scene]
          if {$arrival eq ""} continue
          lassign $figures lane_count lane_mean
          set total [expr {$total + $lane_count * ($arrival - $rise + $lane_mean)}]
          incr count $lane_count
          if {$port eq "core_clk"} { lappend pins [expr {$arrival - $rise}] }
        }
      }
      set scene_shift [expr {$total / $count - $reference_latency}]
      puts [format "read: %s mean of %d %s registers of both levels %.1f ps, %.1f ps after %s (own %.1f ps, lane pins %.1f ps)" \
        $scene $count $clock [expr {$total / $count}] $scene_shift $reference_pin $own_mean \
        [expr {[llength $pins] ? [tcl::mathop::+ {*}$pins] / [llength $pins] : 0}]]
      if {$shift eq "" || $scene_shift > $shift} { set shift $scene_shift }
    }
    return $shift
  }
  # Each stage sets the budgets again once its wires are extracted or estimated, since the clock wires count
  # in the means as they do at sign-off.
  proc flat_output_budgets {} {
    set test_modes [expr {[info exists ::env(TEST_SDCS)] ? [dict keys $::test_outside] : {}}]
    foreach mode [list func {*}$test_modes] {
      set scenes {}
      foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set name [lindex [split $scene _] end]
        if {$mode eq "func" && [lsearch -glob $test_modes [lindex [split $scene _] 0]] < 0} {
          dict set scenes $scene [expr {$name in $::corners ? $name : $::corner}]
        } elseif {[string match ${mode}_* $scene]} {
          dict set scenes $scene $name
        }
      }
      if {[llength $test_modes]} { set_mode $mode }
      set reference [expr {$mode eq "func" ? $::core_outside : [dict get $::test_outside $mode]}]
      set outputs [expr {$mode eq "func" ? $::beats : [all_outputs]}]
      set_output_delay {*}$reference -min [expr {-[flat_reference_shift $reference $scenes]}] $outputs
    }
    if {[llength $test_modes]} { set_mode func }
  }
  if {$clock_tree_built && ![info exists ::env(PARASITICS)]} {
    estimate_parasitics -placement
  }
  flat_output_budgets
} else {
  proc flat_output_budgets {} {}
}
# options of hold repair that the tool layer may add
set hold_repair_options {}
run_hook after_read

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
