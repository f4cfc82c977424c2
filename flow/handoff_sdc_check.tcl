# constraints of one mode in a fresh session on the delivered netlist and parasitics
set clock_tree_built 1
source flow/handoff_read.tcl
write_sdc $::env(WRITTEN)
set figures [open $::env(FIGURES) w]
foreach side {max min} check {setup hold} {
  set slack [worst_slack -$side]
  puts $figures "$check $slack"
  puts [format "sdc: %s %s %s worst %s slack %.1f ps" $level $corner [file tail $::env(SDC)] $check $slack]
}
close $figures
