source constraints/cde_common.sdc
set_load 10 [get_ports {hrdata[*] hreadyout hresp}]

# the coefficient banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AHB clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# forwarded link clocks, one for each lane
for {set lane 0} {$lane < 8} {incr lane} {
  set clock lnk${lane}_clk
  create_clock -name $clock -period 2500 [get_ports $clock]
  set_clock_uncertainty -setup 75 [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
  # the duty cycle may be 45%, so paths between the two edges get 125 ps more, to be timed over 1125 ps
  set_clock_uncertainty -setup 200 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
  set_clock_uncertainty -setup 200 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
}

# the func mode runs with every clock mux on its functional clock
set_case_analysis 0 [get_ports test_mode]
# and with the scan flops on their functional inputs
set_case_analysis 0 [get_ports scan_en]
# the scan clock is held low outside the shift mode
set_case_analysis 0 [get_ports scan_clk]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# links, against the clock pin, on both edges
for {set lane 0} {$lane < 8} {incr lane} {
  set clock lnk${lane}_clk
  set link_inputs [get_ports "lnk${lane}_data\[*\] lnk${lane}_frame"]
  set_input_delay -clock $clock -max 950 $link_inputs
  set_input_delay -clock $clock -min 300 $link_inputs
  set_input_delay -clock $clock -clock_fall -max 950 -add_delay $link_inputs
  set_input_delay -clock $clock -clock_fall -min 300 -add_delay $link_inputs
  set chain [expr {2 * $lane + 1}]
  set_input_delay -clock $clock 0 [get_ports lnk${lane}_rst_n]
  set_input_delay -clock $clock -max 200 [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock $clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max 200 [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# equalizer outputs on the east edge
set beats [get_ports {outx_valid outx_data[*] outy_valid outy_data[*]}]
set_output_delay {*}$core_outside -max 450 $beats
set_output_delay {*}$core_outside -min 0 $beats

# AHB-Lite port on the north edge
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# core-domain control and the core and AHB scan chains
set core_chains [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14] scan_in[16]}]
# the resets count from the pin: their bound below ignores clock latency, and an arrival taken from the mean
# register, which waits for the lanes' own trees, would spend half of it before the port
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 200 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_input_delay -clock hclk 0 [get_ports hresetn]
set_input_delay {*}$ahb_outside -max 200 [get_ports {scan_in[17]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[17]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12] scan_out[14] scan_out[16]}]
set_output_delay {*}$core_outside -max 200 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_output_delay {*}$ahb_outside -max 200 [get_ports {scan_out[17]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[17]}]

# crossings
set first_stages [get_pins {*sync.stage[0]*/D}]
# a first synchronizer stage samples another domain or an asynchronous port: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -to $first_stages
# and metastability, not hold, is its concern
set_false_path -hold -to $first_stages
# the core takes the staged table word and the table select only behind a synchronized request,
# while the AHB side holds them still: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# and the handshake, not a hold check, keeps them stable
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# asynchronous resets
set resets [get_ports {core_rst_n hresetn lnk*_rst_n}]
# assertion is asynchronous and release is synchronized in each domain: one core period, clocks ideal
set_max_delay 1000 -ignore_clock_latency -from $resets
# and the synchronizers, not a removal check, order the release
set_false_path -hold -from $resets
