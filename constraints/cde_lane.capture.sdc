# the capture mode puts every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]
source constraints/cde_lane.test.sdc

# Every first stage samples the other functional domain or a port of it, and the tester masks it in the
# unload after a capture (the specification, section Capture), so its hold check is cut here.
set_false_path -hold -to $first_stages
