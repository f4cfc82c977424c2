# Hold is mended once more on the sign-off's extraction, and routed incrementally. The layout tool's own
# extraction reads short signal wires about 16% heavier and the clock trunks lighter than the sign-off's
# on the same metal, so that the routed repair passed bank inputs that the sign-off reads up to 3.8 ps
# short of the margin.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Crosstalk, which the sign-off does not time, is mended where it makes setup or hold miss, and hold once
# more to the margin as the sign-off reads it. Without this, the bank inputs missed hold by up to 41 ps at
# FF and the multipliers setup by 13 ps at SS.
# Setup takes 46 ps. The crosstalk reading charges the wires of each clock path to the data at both ends and
# gives no credit for the part that launch and capture share, so in the hierarchy the top's spine takes
# 26 ps from every path inside a lane (the multipliers read -10.2 ps flat and +16.1 ps with the spine's
# wires taken out of the extraction, run L23 with D30); 20 ps covers the incremental route, as before.
set crosstalk_setup_margin 46
# Hold takes the level's margin: with the layout loaded, the crosstalk reading takes what the clock nets
# pass on to the data pins from their routed wires, and make crosstalk from the extraction alone, and with
# no margin a coefficient bus input read -0.5 ps at SS there (L24).
set crosstalk_hold_margin $hold_margin
source $::env(CROSSTALK_READING)
timing_reading crosstalk
repair_timing -setup -setup_margin $crosstalk_setup_margin
repair_timing -hold -hold_margin $crosstalk_hold_margin {*}$hold_repair_options
timing_reading repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/final_eco_drc.rpt
