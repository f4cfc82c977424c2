source constraints/cde_common.sdc

# the banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# scan clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {core_clk lnk_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# arrival from the scan clock pin of the top, through the core clock mux and spine (150 to 250 ps) or
# through each lane's own link clock mux in the west strip (50 to 250 ps), taken at the middle of that range.
# The range spans the eight lane positions, but the launching and the capturing flop of a path in one lane
# always share their lane's arrival, and the port budgets count from a register's arrival, so an early and a
# late value here would only add 200 ps of hold pessimism to every scan hop
set_clock_latency -source 150 [get_clocks scan_clk]

# the test modes pass the reset ports through the synchronizers
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# the reset ports are held still while the tester shifts and captures, so they take a budget that fits the
# bound of the first synchronizer stages below, which sample them
set reset_names {core_rst_n lnk_rst_n}
set scan_inputs [lmap port [all_inputs -no_clocks] { if {[get_name $port] in $reset_names} continue; set port }]
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 200 $scan_inputs
set_input_delay {*}$scan_outside -max 500 [get_ports $reset_names]
set_input_delay {*}$scan_outside -min 200 [get_ports $reset_names]
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# crossings between the lane's two domains
set first_stages [get_pins {*sync.stage[0]*/D}]
# a first synchronizer stage samples another domain or an asynchronous port: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -to $first_stages
