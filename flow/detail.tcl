source flow/read.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
run_hook after_repair

detailed_placement
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
run_hook after_detailed_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
  report_checks -path_group $group -path_delay max -format end -group_path_count 5
  report_checks -path_group $group -path_delay max -fields {fanout cap slew} -digits 1
}
report_logic_depth_histogram -exclude_buffers

# cells by threshold flavour, taps left out; SLVT may be a quarter at most
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "cells total $total"
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_placed
