set clock_tree_built 1
# A level may leave its test modes to the repairs on routed wires: on the placement the scan clock's long
# wires to the top's link clock muxes read 300 ps slow, and hold repair padded the link inputs for it.
source flow/$::env(LEVEL).tcl
if {[info exists placement_test_modes] && !$placement_test_modes} {
  unset -nocomplain ::env(TEST_SDCS)
}
source flow/read.tcl
run_hook before_repair

source flow/scan_hops.tcl
if {[info exists count_delay_cells]} {
  source flow/count_delay.tcl
}

estimate_parasitics -placement
# A level whose long nets crosstalk slows gets its drivers and repeaters on the crosstalk reading; hold
# is repaired without it, since hold repair on the crosstalk reading of a placement pads far too much.
set crosstalk_setup [expr {[info exists crosstalk_setup_repair] && $crosstalk_setup_repair}]
set setup_options {}
if {$crosstalk_setup} {
  source $::env(CROSSTALK_READING)
  timing_reading crosstalk
  set setup_options $crosstalk_setup_options
}
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
if {$crosstalk_setup} { timing_reading repair }
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
run_hook after_repair

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/report.tcl
save_stage 7_repair
