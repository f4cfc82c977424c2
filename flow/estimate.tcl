source flow/read.tcl

# A stage before extraction, as netlist and parasitics from the placement. Estimates skip nets held
# constant and clock nets of ideal clocks, so the case analysis of the mode goes and the clocks propagate.
unset_case_analysis [all_inputs]
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
