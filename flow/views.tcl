set clock_tree_built 1
source flow/read.tcl
run_hook before_views

# the routed block as a macro of the top: one timing view a session, and the abstract once
read_spef $results/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
