source constraints/cde_common.sdc
set_load 10 [get_ports {hrdata[*] hreadyout hresp}]

# the coefficient banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# scan clock, through every clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# the test modes put every clock mux on the scan clock and pass the resets through
set_case_analysis 1 [get_ports test_mode]
# the functional clocks are held low in the test modes
set_case_analysis 0 [get_ports {core_clk hclk lnk*_clk}]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# the reset ports are held still while the tester shifts and captures, so they take a budget within the
# bound of the first synchronizer stages below, which sample them
set reset_names {core_rst_n hresetn lnk0_rst_n lnk1_rst_n lnk2_rst_n lnk3_rst_n lnk4_rst_n lnk5_rst_n lnk6_rst_n lnk7_rst_n}
set scan_inputs [lmap port [all_inputs -no_clocks] { if {[get_name $port] in $reset_names} continue; set port }]
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 200 $scan_inputs
set_input_delay {*}$scan_outside -max 500 [get_ports $reset_names]
set_input_delay {*}$scan_outside -min 200 [get_ports $reset_names]
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# crossings between domains that share the scan clock here
set first_stages [get_pins {*sync.stage[0]*/D}]
# a first synchronizer stage samples another domain or an asynchronous port: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -to $first_stages
# the reset ports reach a first stage through the bypass of their synchronizers, and their budget counts
# from the mean register, which waits for the lanes' own trees: two core periods, as the tester holds them
# for many scan periods
set_max_delay 2000 -ignore_clock_latency -from [get_ports $reset_names] -to $first_stages

# the core-side holding register and table select, which take the AHB side's staged word and table select
set core_holding [get_pins {u_coef_bcast.hold_data*/D u_coef_bcast.hold_word*/D u_coef_bcast.hold_table*/D u_cfg_sync.core_table_select*/D}]
