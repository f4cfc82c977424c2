# floorplan, in microns: about 4:1, cells and banks filling 53% of the core
set utilization 0.53
set aspect 0.25
set least_core_height 38.88
set core_space 1.08
set row_halo 2.0
set bank_halo 2.0
set tap_distance 25

# link pins west, all others east
set west_pins {lnk_clk lnk_rst_n lnk_data* lnk_frame}
set pin_layer M4

# input banks behind the link capture strip, working banks before the east strip
set input_bank_columns {12.0 24.0}
set input_bank_orient MY
set work_bank_east_margin 26.0
set work_bank_column_gap 6.0
set work_bank_orient R0
set bank_stack_gap 4.0
set macro_orients {R0 MY}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# power grid: M5 at twice the density of M6, since the thin rails of the row ends beside the banks otherwise
# reach a strap only after 5 um
set strap_pitch 5.4
set rail_strap_pitch 2.7
set bank_strap_pitch 0.768

# scan chains: clock and chain, and the band height of the stitching order
set scan_chains {core_clk 0 lnk_clk 1}
set scan_band 5.4
# inverter of scan_en for the muxes ahead of the flops with a reset
set scan_enable_inverter INVx2_ASAP7_75t_R
# banks whose write enable a shift must not reach, and the gate that holds it off
set shift_write_inhibit {}
set shift_inhibit_cell AND2x2_ASAP7_75t_R
# buffer of an input port that reaches one of those muxes
set scan_port_buffer BUFx3_ASAP7_75t_R
# buffer of each reset port ahead of its rebuilt bypass mux
set reset_port_buffer BUFx4f_ASAP7_75t_R

# spare clusters: grid columns every 15.96 um over the core and three rows over its height, in microns;
# a point on a bank takes the nearest free spot
set spare_columns {9.06 25.02 40.97 56.93 72.88 88.83 104.79 120.74 136.70 152.65 168.61}
set spare_grid_rows 3

# placement and repair
set place_density 0.62
# margin for setup beyond the sign-off's reading, which the repairs now share
set setup_margin 20
set hold_margin 5
# The multipliers' adder chains lose their setup to crosstalk in the hierarchy, and on the routed layout the last
# repair only resizes: with their crosstalk repaired there alone they ended at +12.2 ps of the 46 ps aimed at in
# L28 (+40.4 ps in L25), -2.3 ps flat. The placement's and the global routes' setup repairs read crosstalk too,
# where they can still buffer; threshold swaps stay allowed, the lane's SLVT share being 15.8% (L28).
set crosstalk_setup_repair 1
set crosstalk_setup_options {}

# clock trees: LVT buffers, the link's capture flops on one buffer of their own
set bank_masters {fakeregfile_32x46}
set bank_clock_pins {rclk wclk}
set bank_tree core_clk
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew 40
set clock_slew 60
set capture_flops {^u_link_rx\.(rise|fall)_(data|frame)}
set link_capture_buffer BUFx16f_ASAP7_75t_L
set link_capture_inverter INVx6_ASAP7_75t_L
set link_branch_buffer BUFx12f_ASAP7_75t_L
# the top's spine drives each pair of lanes' core clock pins with this buffer
set clock_port_driver BUFx12f_ASAP7_75t_L

# matched delay on the block count: the top's core spine less its link clock mux, about 310 ps at SS and 190 ps at
# FF. The spine's long wires scale by 1.6 between the corners, and of the kit's buffers only the strong SLVT ones
# come as close (1.64 for a chain of BUFx12f against 1.94 for BUFx4 in LVT)
set count_delay_cell BUFx12f_ASAP7_75t_SL
# The crosstalk reading moves the decision with every stage whose net is more wire than pin and with the clock
# paths at both ends, whose share it charges to the data, and not the clocks' own arrivals. Strong SLVT cells
# at both ends, one line of abutted cells for each bit (flow/count_line.tcl) and an SLVT scan mux and first
# stage take most of the data's share away, and the spread between the corners with it (runs/crosstalk.rst).
set count_inverter_cell INVx3_ASAP7_75t_SL
set count_mux_cell AO22x2_ASAP7_75t_SL
# The chain from the register's inverter to the scan mux. BUFx12f passes a rising edge 1.2 ps sooner than a
# falling one at SS, which split each bit's offsets by 10 ps between the data edges; two inverters turn four of
# them over, so that the two edges take about the same time. Next to the scan mux a BUFx6f drives it 8 ps
# faster at SS than a BUFx4 and 5 ps at FF, and one LVT buffer adds a tenth of a chain buffer; with them the
# four readings of the decision lie between the limits.
set count_delay_cells [concat [lrepeat 5 BUFx12f_ASAP7_75t_SL] INVx3_ASAP7_75t_SL [lrepeat 4 BUFx12f_ASAP7_75t_SL] \
  INVx3_ASAP7_75t_SL [lrepeat 7 BUFx12f_ASAP7_75t_SL] BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL]
# The first stages' core clock leaves the tree two levels above their leaf, at the root's net, and passes five
# RVT BUFx3 in place of the tree's two LVT levels below it: they slow down by about 2 between the corners,
# against 1.6 for the chain, so that the chain that balances them takes the corner spread down (Block count).
# Two RVT BUFx2 behind the leaf (L25) put the stages 51 ps past the latest other leaf and the core clock's skew
# across both levels to 102.9 ps at SS (D34); five RVT BUFx2 from the root, 53 ps (L27).
set count_clock_delay_cells [lrepeat 5 BUFx3_ASAP7_75t_R]
set count_clock_tap_levels 2
# The count register and the first stage are SLVT flops: an LVT count register put the decision offsets
# 18 ps lower at SS and 6 ps lower at FF.
set count_register_vt SL

# routing and fill
# 0.2 left one edge near the south side a track over once repair saw the capture mode beside the reset flops' scan muxes
set routing_adjustment 0.18
# over the working banks only M6 runs east and west, and its reserve left edges there one track over
set routing_adjustment_layers {M6 0.1}
set global_route_repair {setup hold}
# every threshold flavour has its own fillers, which keep its implant continuous
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
