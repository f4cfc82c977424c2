set clock_tree_built 1
source flow/read.tcl
source flow/scan_hops.tcl

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists routing_adjustment_layers]} {
  foreach {layer adjustment} $routing_adjustment_layers {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# a level with a clock spine routes it first and holds it through the routes of the signal nets
set spine [info exists spine_layers]
if {$spine} {
  source flow/spine_route.tcl
  route_spine
  set spine_before [spine_routes]
}

# the router writes a congestion report only where some gcell edge ends over its adjusted capacity
file delete -force $results/congestion_placed.rpt $results/congestion.rpt
if {$spine} { hold_spine 1 }
global_route -congestion_report_file $results/congestion_placed.rpt
if {$spine} { hold_spine 0 }
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes, then route again where cells moved
set crosstalk_setup [expr {[info exists crosstalk_setup_repair] && $crosstalk_setup_repair}]
set setup_options {}
if {$crosstalk_setup} {
  source $::env(CROSSTALK_READING)
  timing_reading crosstalk
  set setup_options $crosstalk_setup_options
}
repair_design
if {"setup" in $global_route_repair} {
  repair_timing -setup -setup_margin $setup_margin {*}$setup_options
}
if {$crosstalk_setup} { timing_reading repair }
if {"hold" in $global_route_repair} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}
detailed_placement
check_placement -verbose
# more rounds than the default, so that the routes that repair moved end within the adjusted capacity
if {$spine} { hold_spine 1 }
global_route -congestion_report_file $results/congestion.rpt -congestion_iterations 100 -verbose

# detailed routing starts only from global routes within capacity; the empty report stands for that, and the
# repair rounds on the routed wires write over it where their reroutes overflow
if {[file exists $results/congestion.rpt]} {
  error "global routing left gcell edges over their adjusted capacity, listed in $results/congestion.rpt"
}
close [open $results/congestion.rpt w]
if {$spine} { hold_spine 0 }
estimate_parasitics -global_routing
flat_output_budgets
source flow/report.tcl
run_hook after_global_route

# the spine stays held through the repair rounds on the routed wires, which reroute clock nets too;
# the extraction still reads its wires
if {$spine} { hold_spine 1 }
detailed_route -output_drc $results/route_drc.rpt -verbose 1
run_hook after_detailed_route
if {$spine} { hold_spine 0 }
check_antennas
if {$spine} { check_spine $spine_before "routing" }
source flow/report.tcl
save_stage 8_route
