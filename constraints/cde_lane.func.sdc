source constraints/cde_common.sdc

# the banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# forwarded link clock
create_clock -name lnk_clk -period 2500 [get_ports lnk_clk]
set_clock_uncertainty -setup 75 [get_clocks lnk_clk]
set_clock_uncertainty -hold 10 [get_clocks lnk_clk]
# the duty cycle may be 45%, so paths between the two edges get 125 ps more, to be timed over 1125 ps
set_clock_uncertainty -setup 200 -rise_from [get_clocks lnk_clk] -fall_to [get_clocks lnk_clk]
set_clock_uncertainty -setup 200 -fall_from [get_clocks lnk_clk] -rise_to [get_clocks lnk_clk]

# the func mode runs with the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# and with the scan flops on their functional inputs
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# link, against the clock pin, on both edges
set link_inputs [get_ports {lnk_data[*] lnk_frame}]
set_input_delay -clock lnk_clk -max 950 $link_inputs
set_input_delay -clock lnk_clk -min 300 $link_inputs
set_input_delay -clock lnk_clk -clock_fall -max 950 -add_delay $link_inputs
set_input_delay -clock lnk_clk -clock_fall -min 300 -add_delay $link_inputs
set_input_delay -clock lnk_clk 0 [get_ports lnk_rst_n]

# east edge, registered on both sides
set broadcast [get_ports {cfb_valid cfb_index[*] cfb_data[*]}]
set_input_delay {*}$core_outside -max 350 $broadcast
set_input_delay {*}$core_outside -min 20 $broadcast
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n test_mode scan_en}]
set lane_outputs [get_ports {lo_valid lo_data[*] sts_aligned sts_frame_error sts_block_dropped}]
set_output_delay {*}$core_outside -max 200 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# scan chains, idle in this mode, run to the south edge of the top. The outputs leave the top 350 ps of the
# period: with crosstalk the top's repeaters to the south edge take up to 280 ps, and at 500 ps the lane's
# weak drivers of these long nets lost 128 ps to crosstalk in the hierarchy (runs/crosstalk.rst).
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 20 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 650 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
# the link chain counts from the mean arrival of its own tree, as every other budget of the block
set link_outside [at_mean_arrival lnk_clk]
set_input_delay {*}$link_outside -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$link_outside -min 20 [get_ports {scan_in[1]}]
set_output_delay {*}$link_outside -max 650 [get_ports {scan_out[1]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[1]}]

# crossings into the core
set first_stages [get_pins {*sync.stage[0]*/D}]
# a first synchronizer stage samples another domain or an asynchronous port: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -to $first_stages
# and metastability, not hold, is its concern
set_false_path -hold -to $first_stages
# the Gray block count path carries its matched delay of about 310 ps, and a count step must settle well
# inside one core period
set_max_delay 700 -ignore_clock_latency -to [get_pins {*count_sync.stage[0]*/D}]

# asynchronous resets
set resets [get_ports {core_rst_n lnk_rst_n}]
# assertion is asynchronous and release is synchronized in each domain: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -from $resets
# and the synchronizers, not a removal check, order the release
set_false_path -hold -from $resets
