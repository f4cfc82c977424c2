# the routed top with its lanes expanded, as one Liberty cell of this corner
set clock_tree_built 1
source flow/handoff_read.tcl
puts "model: $corner, [llength $expanded_lanes] lanes expanded"
if {[llength $expanded_lanes] != 8} {
  error "the top's view needs the eight lanes expanded, found [llength $expanded_lanes]"
}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/before_views.tcl]} {
  source $::env(PNR_HOOKS)/before_views.tcl
}
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(MODEL)
