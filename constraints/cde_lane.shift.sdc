# the shift mode puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
source constraints/cde_lane.test.sdc

# Every first stage of the lane has a reset and takes the chain on D through its scan mux here, so no hold
# check is cut.
