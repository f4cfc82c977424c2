# wiring faults by metal alone, and the router's rule check of the filled layout
check_wiring
detailed_route -check_only -output_drc $::results/final_drc.rpt
