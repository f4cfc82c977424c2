set clock_tree_built 1
source flow/read.tcl
run_hook before_repair

source flow/scan_hops.tcl
if {[info exists count_delay_length]} {
  source flow/count_delay.tcl
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
run_hook after_repair

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/report.tcl
save_stage 7_repair
