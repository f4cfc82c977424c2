# Setup and hold are mended once more on a fresh extraction, routed incrementally: the routed repair passed
# paths into lane 4 that a fresh session finds 27 ps short of hold, and an AHB output 9 ps short of setup.
# The routed layout comes extracted as the sign-off extracts it (PARASITICS), and the output budgets were set
# on it as it was read; the layout tool's own extraction, which reaches timing only with -for_timing, passed
# a scan hop of the merge that the sign-off read 0.2 ps short of the margin.
source flow/spine_route.tcl
set spine_before [spine_routes]
if {![info exists ::env(PARASITICS)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  flat_output_budgets
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Crosstalk, which the sign-off does not time, is mended where it makes setup or hold miss, and hold once
# more to the margin as the sign-off reads it. Setup takes 5 ps for the wires that the incremental route
# moves. With the layout loaded, the crosstalk reading takes what the clock nets pass on to the data pins
# from their routed wires, where make crosstalk has the netlist and its extraction alone, so this session
# reads the AHB registers' hold up to 3.6 ps above the check (D28; 9.2 ps in D27, before their tree's far
# branch got its own buffer, when the repair aimed 10 ps past its reading).
# Hold on the crosstalk reading aims 1 ps, the slack under which the last stage takes the ends that a
# session of make crosstalk itself reads (CROSSTALK_HOLD_MARGIN), while the level's 5 ps stay the aim of the
# sign-off's reading. The check asks no more than no negative slack, and almost every hold buffer of the top
# is one of this repair's: at 5 ps its first round padded 1,512 ends with 1,821 buffers, at 2 ps with 1,498
# and at 1 ps with 1,411, where the sign-off's reading of the same layout read no end under 5 ps (D38).
# It keeps 30 ps of the setup that it finds: at none, it padded and downsized the stem of an AHB address
# input until this session read hrdata[3] at +17.6 ps at SS, where make crosstalk read -10.6 ps (D39).
set crosstalk_hold_margin 1
set crosstalk_hold_setup_margin 30
source $::env(CROSSTALK_READING)
timing_reading crosstalk
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $crosstalk_hold_margin -setup_margin $crosstalk_hold_setup_margin {*}$hold_repair_options
timing_reading repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

detailed_placement
hold_spine 1
global_route -end_incremental
detailed_route -output_drc $results/final_eco_drc.rpt
hold_spine 0

# The incremental route moves the wires of the region that this repair filled with hold buffers, and crosstalk
# then read the AHB registers' scan hops and inputs up to 9 ps short of hold. Hold is mended once more on the
# routed wires, as the layout tool extracts them, and routed again.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
global_route -start_incremental
timing_reading crosstalk
repair_timing -hold -hold_margin $crosstalk_hold_margin -setup_margin $crosstalk_hold_setup_margin {*}$hold_repair_options
timing_reading repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
hold_spine 1
global_route -end_incremental
detailed_route -output_drc $results/final_eco_drc.rpt
hold_spine 0
check_spine $spine_before "the last repair"
