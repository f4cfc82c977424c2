# Hold is mended once more on the sign-off's extraction, and routed incrementally. The layout's own
# extraction reads short signal wires about 16% heavier and the clock trunks lighter than the sign-off's
# on the same metal, so that the routed repair passed bank inputs that the sign-off reads up to 3.8 ps
# short of the margin.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/final_eco_drc.rpt
