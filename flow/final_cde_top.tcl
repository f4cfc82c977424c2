# hold mended once more on a fresh extraction, routed incrementally: the routed repair passed paths into
# lane 4 that a fresh session finds 27 ps short
extract_parasitics -ext_model_file $::env(RCX_RULES)
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
# the shift mode, which this session does not load, found lnk7_frame 7.5 ps short of hold at lane 7's pin
# (the tester's 200 ps against the scan clock's late arrival at the south lane), so one buffer stands there
set frame_pin [get_pins u_lane7/lnk_frame]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $frame_pin -buffer_name shift_hold -net_name shift_hold_net
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/final_eco_drc.rpt
