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

# The layout keeps the outputs a little hold beyond the constraints' budget: flat timing takes the
# budget from the mean register of both levels, which lies up to 10 ps after a level's own mean at FF.
# A minimum output delay below zero asks for that much more hold.
if {[info exists output_hold_budget]} {
  set output_modes [expr {[info exists ::env(TEST_SDCS)] ? [list func {*}[dict keys $test_outside]] : {}}]
  foreach mode $output_modes {
    set_mode $mode
    set reference [expr {$mode eq "func" ? $core_outside : [dict get $test_outside $mode]}]
    set outputs [expr {$mode eq "func" ? $beats : [all_outputs]}]
    set_output_delay {*}$reference -min [expr {-$output_hold_budget}] $outputs
  }
  if {[llength $output_modes] == 0} {
    set_output_delay {*}$core_outside -min [expr {-$output_hold_budget}] $beats
  }
  if {[llength $output_modes]} {
    set_mode func
  }
}
# options of hold repair that the tool layer may add
set hold_repair_options {}
run_hook after_read

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
