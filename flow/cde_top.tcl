# floorplan, in microns: lanes stacked in the west column, lane 0 north, the east column beside them
set core_space 1.08
set west_strip 8.1
set lane_channel 10.26
set east_column 44.28
set end_margin 4.32
set row_halo 2.0
set tap_distance 25

# pins
set pin_layer M4
set north_pins {core_clk core_rst_n hclk hresetn h* scan_clk test_mode scan_en}
set south_pins {scan_in* scan_out*}

# coefficient banks at mid-height, pins facing the lanes
set bank_gap 4.32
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

# placement and repair
set place_density 0.55
set setup_margin 0
