set clock_tree_built 1
source flow/read.tcl
source flow/report.tcl
