report_design_area
foreach name $corners {
  puts "corner $name: worst slack max [format %.2f [worst_slack -max -corner $name]] min [format %.2f [worst_slack -min -corner $name]],\
 tns max [format %.1f [total_negative_slack -max -corner $name]] min [format %.1f [total_negative_slack -min -corner $name]]"
}
foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous] {
  report_checks -path_group $group -path_delay max -format end -group_path_count 5
  report_checks -path_group $group -path_delay min -format end -group_path_count 5
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_clock_latency
report_clock_skew
report_clock_skew -hold

# cells by threshold flavour, taps and fill left out; SLVT may be a quarter at most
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
