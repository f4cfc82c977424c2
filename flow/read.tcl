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

# one corner a session; the slow one times placement
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_LIBS) $::env(MACRO_LIBS_${corner_name})] {
  read_liberty $lib
}

# the platform keeps its thin cells out for congestion, and flops without a scan twin stay out as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_verilog $::env(INPUT)
  link_design $level
}

read_sdc $::env(SDC)
source $::env(SET_RC_TCL)
# the platform takes clock wires at 51 ohm/um; the tree will run on M5, which has 19
set_wire_rc -clock -layer M5
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
run_hook after_read

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
