# the shift mode puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
source constraints/cde_lane.test.sdc

# a first stage holds no scan state, so what it samples while the chains shift is never used
set_false_path -hold -to $first_stages
