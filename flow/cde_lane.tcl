# floorplan, in microns: about 4:1, cells and banks filling 53% of the core
set utilization 0.53
set aspect 0.25
set least_core_height 38.88
set core_space 1.08
set row_halo 2.0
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

# power grid
set strap_pitch 5.4

# scan chains: clock and chain, and the band height of the stitching order
set scan_chains {core_clk 0 lnk_clk 1}
set scan_band 5.4

# placement and repair
set place_density 0.62
set setup_margin 0
