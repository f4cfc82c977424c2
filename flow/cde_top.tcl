# floorplan, in microns: lanes stacked in the west column, lane 0 north, the east column beside them
set core_space 1.08
set west_strip 8.1
set lane_channel 10.26
# wide enough for a coefficient bank and, beside it, the broadcast registers and the merge inputs: at 44.28 um
# global routing overflowed at the banks' west edge
set east_column 56.16
set end_margin 4.32
set row_halo 2.0
# no rows in the channels between the lanes: cells there send their wires through the channel mouths
# beside the lane pins, which the broadcast bus already fills
set row_halo_y 5.2
set bank_halo 2.0
# the banks' 518 signal pins stand on every M4 track of their west edge, and the broadcast muxes placed
# 2 um from them left global routing over capacity at the upper bank's corner
set bank_pin_halo 4.0
set tap_distance 25

# pins
set pin_layer M4
set north_pins {core_clk core_rst_n hclk hresetn h* scan_clk test_mode scan_en}
set south_pins {scan_in* scan_out*}
# a link clock mux stands this far west of the row keep-out beside its lane, clear of the row's end cap
set link_mux_gap 1.0

# coefficient banks at mid-height, pins facing the lanes
# the banks' pin columns face the lanes; a gap between them spreads the crowd of wires at their meeting point,
# where global routing overflowed with 4.32 um
set bank_gap 21.6
set bank_orient R0
set macro_orients {R0}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set strap_pitch 5.4
set upper_pitch 10.8

# scan chains: clock and chain, and the band height of the stitching order
set scan_chains {core_clk 16 hclk 17}
set scan_band 5.4
# inverter of scan_en for the muxes ahead of the flops with a reset
set scan_enable_inverter INVx2_ASAP7_75t_R
# banks whose write enable a shift must not reach, and the gate that holds it off
set shift_write_inhibit {fakeram7_64x256 we_in}
set shift_inhibit_cell AND2x2_ASAP7_75t_R
# buffer of an input port that reaches one of those muxes
set scan_port_buffer BUFx3_ASAP7_75t_R
# buffer of each reset port ahead of its rebuilt bypass mux
set reset_port_buffer BUFx4f_ASAP7_75t_R

# spare clusters: one grid column in the west strip and two in the east column, five rows over the height
set spare_columns {4.1 202.5 229.5}
set spare_grid_rows 5

# placement and repair
set place_density 0.55
# no setup margin: at 20 ps the repairs took the top's SLVT share to 8.7% while its worst path stood 124 ps clear
set setup_margin 0
# the AHB outputs, the coefficient bus and the scan wires missed setup by up to 199 ps with crosstalk, on BUFx2
# repeaters; their drivers and repeaters are chosen on the crosstalk reading
set crosstalk_setup_repair 1
# on the crosstalk reading, threshold swaps took the top's SLVT share to 24%, so the repairs of the placement
# and the global routes size and buffer alone
# Setup repair also mends the hold that its moves break, on the reading that it repairs on: on the crosstalk
# reading of D37's global routes it padded 2,086 ends with 3,606 hold buffers, up to its cap, which took
# 28 ps of that reading's setup, where the sign-off's reading of the same routes read no end under -25.9 ps
# and the merge outputs so padded kept 33 ps or more of hold at FF in the sign-off. Its hold buffers are
# capped at the least count, and hold is left to the repairs on the routed wires (D38: 2,135 hold buffers).
set crosstalk_setup_options {-skip_vt_swap -max_buffer_percent 0}
# test_mode runs to all eight lanes and the clock muxes, and its slew broke the lanes' pin limit
set case_port_repair 1
set hold_margin 5
# the test modes are repaired on the routed wires only: on the placement the scan clock's unbuffered wires
# to the link clock muxes of lanes 5 to 7 read about 300 ps slow in shift, and hold repair padded those lanes'
# link inputs with four buffers each, which kept 220 ps of hold after routing and took 80 ps of setup in func
set placement_test_modes 0

# clock trees: LVT buffers; the lanes are sinks with their own latency
set bank_masters {fakeram7_64x256}
set bank_clock_pins {clk}
set bank_tree core_clk
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew 40
set clock_slew 60
# core clock spine east of the lane column: trunk buffers one lane pitch apart, a binary tree to the lanes
# 8 um from the lane pins: at 4 um the spine's M7 wires took the tracks of the bus beside the pins, and
# global routing ended two gcell edges over
set spine_offset 8.0
set spine_mux_depth 16.2
# The trunk takes three steps of 71 um in place of four of 53 um, and the mux takes the buffers' LVT threshold.
# On the sign-off's extraction the spine had reached the lane pins 13 ps later at FF, which put the decision
# offsets at up to +33.8 ps.
set spine_trunk_step 75.0
set spine_mux_flavour _L
set spine_trunk_buffer BUFx16f_ASAP7_75t_L
set spine_buffer BUFx16f_ASAP7_75t_L
set spine_pair_buffer BUFx12f_ASAP7_75t_L
# the spine's own route on M6 and M7, above the signal nets' crowd, at twice the spacing and the least width,
# since the cuts below wider wires would have to be as wide; two tracks on each side stay free of other nets
set spine_layers M6-M7
set spine_width *1
set spine_spacing *2
set spine_keepout_tracks 2
# core reset chain down the lane column
set reset_chain_buffer BUFx12f_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 25
set east_outputs {outx_* outy_*}
set output_clock_buffer BUFx6f_ASAP7_75t_L

# routing and fill; hold is repaired on the routed wires alone, since the crowded global routes beside the
# banks misjudge it
set routing_adjustment 0.2
# little reserve on the vertical layers: the broadcast bus and the lane outputs run north and south beside the lanes'
# east pins, in a strip without cells, where 0.1 on M5 and M7 still left edges one track over after repair
set routing_adjustment_layers {M3 0.05 M5 0.05 M7 0.05}
set global_route_repair {setup}
# every net extracted in full while repairing the routed top: the quick extraction misjudged hold into lane 4 by 30 ps
set routed_extraction {-exact}
# every threshold flavour has its own fillers, which keep its implant continuous
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
