# Hold is mended once more on the sign-off's extraction, and routed incrementally. The layout tool's own
# extraction reads short signal wires about 16% heavier and the clock trunks lighter than the sign-off's
# on the same metal, so that the routed repair passed bank inputs that the sign-off reads up to 3.8 ps
# short of the margin.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Crosstalk, which the sign-off does not time, is mended where it makes setup or hold miss, and hold once
# more to the margin as the sign-off reads it. Without this, the bank inputs missed hold by up to 41 ps at
# FF and the multipliers setup by 13 ps at SS. Hold takes no margin of its own on the crosstalk reading.
# Setup takes 20 ps: with 5 ps the multipliers met it alone, and missed it by 13 ps in the hierarchy, where
# the top's spine drives the clock pin.
set crosstalk_setup_margin 20
set crosstalk_hold_margin 0
source $::env(CROSSTALK_READING)
timing_reading crosstalk
repair_timing -setup -setup_margin $crosstalk_setup_margin
repair_timing -hold -hold_margin $crosstalk_hold_margin {*}$hold_repair_options
timing_reading repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/final_eco_drc.rpt
