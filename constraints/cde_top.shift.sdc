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

# the reset ports are held still while the chains shift, so they take a budget within the bound of the
# first synchronizer stages below, which sample them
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
# A first stage that is a scan flop holds no scan state on D, so what it samples while the chains shift is
# never used. A first stage with a reset takes the chain on D through its scan mux here, so its hold stays.
set scan_first_stages [get_pins -quiet -of_objects [get_cells -quiet -of_objects $first_stages -filter "ref_name =~ SDF*"] \
  -filter "lib_pin_name == D"]
if {[llength $scan_first_stages]} {
  set_false_path -hold -to $scan_first_stages
}
# the reset ports reach a first stage through the bypass of their synchronizers, and their budget counts
# from the mean register, which waits for the lanes' own trees: two core periods, as the tester holds them
# for many scan periods
set_max_delay 2000 -ignore_clock_latency -from [get_ports $reset_names] -to $first_stages
# the core takes the staged table word and the table select from the AHB side only behind a synchronized
# request; here the flops that hold them shift on their scan inputs, so their functional inputs, which
# the two trees reach 265 ps apart, are never captured
set_false_path -hold -to [get_pins {u_coef_bcast.hold_data*/D u_coef_bcast.hold_word*/D u_coef_bcast.hold_table*/D u_cfg_sync.core_table_select*/D}]
