set clock_tree_built 1
source flow/read.tcl

# last repairs that a level needs on its routed layout
if {[file exists flow/final_$level.tcl]} {
  source flow/final_$level.tcl
}

# every gap of the rows filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
run_hook after_fill

# the database and the DEF before extraction, which drops the router's patches
# the layout as repaired, which the crosstalk hold stage (flow/crosstalk_hold.tcl) mends where the check reads it short
save_stage 9_repaired
write_verilog $results/9_repaired.v

# the report reads the extracted wires: without -for_timing, timing sees none of them. A level that
# repairs on the sign-off's extraction (PARASITICS, flow/extract.tcl) is reported in a session of its own
# once the final layout is extracted so (flow/final_timing.tcl).
if {![info exists ::env(PARASITICS)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  write_spef $results/final.spef
  source flow/report.tcl
}
run_hook after_final
