source constraints/cde_common.sdc

# the banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# scan clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {core_clk lnk_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# arrival from the scan clock pin of the top over the eight lane positions, through the core clock mux
# and spine (150 to 250 ps) or through each lane's own link clock mux in the west strip (50 to 250 ps)
set_clock_latency -source -early 50 [get_clocks scan_clk]
set_clock_latency -source -late 250 [get_clocks scan_clk]

# the shift mode passes the reset ports through the synchronizers
set_case_analysis 1 [get_ports test_mode]
# and puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay {*}$scan_outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 200 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# crossings between the lane's two domains
set first_stages [get_pins {*sync.stage[0]*/D}]
# a first synchronizer stage samples another domain or an asynchronous port: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -to $first_stages
# and it holds no scan state, so what it samples while the chains shift is never used
set_false_path -hold -to $first_stages
