source constraints/cde_common.sdc
set_load 10 [get_ports {hrdata[*] hreadyout hresp}]

# the coefficient banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# scan clock, through every clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# the shift mode puts every clock mux on the scan clock and passes the resets through
set_case_analysis 1 [get_ports test_mode]
# and every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are held low while the chains shift
set_case_analysis 0 [get_ports {core_clk hclk lnk*_clk}]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay {*}$scan_outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 200 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# crossings between domains that share the scan clock here
set first_stages [get_pins {*sync.stage[0]*/D}]
# a first synchronizer stage samples another domain or an asynchronous port: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -to $first_stages
# and it holds no scan state, so what it samples while the chains shift is never used
set_false_path -hold -to $first_stages
