set clock_tree_built 1
source flow/read.tcl
read_spef $results/final.spef

# arrivals at a pin for one clock edge, as the mean of early and late
proc mean_arrival {pin edge} {
  with_output_to_variable text { report_arrival -digits 2 $pin }
  foreach line [split $text \n] {
    if {[regexp "\\($edge\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no arrival of $edge at [get_full_name $pin]"
}

# the first count stage decides this long after the count arrives; the link clock falls at half its period
set fall [sta::time_sta_ui [lindex [[get_clocks lnk_clk] waveform] 1]]
for {set bit 0} {$bit < 3} {incr bit} {
  set stage [get_cells "u_block_sync.u_count_sync.stage\[0\]\[$bit\]*"]
  set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]
  set clock [get_pins -of_objects $stage -filter "lib_pin_name == CLK"]
  with_output_to_variable text { report_checks -to $data -path_delay max }
  regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup
  set decides [expr {[mean_arrival $clock {core_clk \^}] + $setup}]
  set arrives [expr {[mean_arrival $data {lnk_clk v}] - $fall}]
  puts [format "count offset %s bit %d: %.1f ps" $corner $bit [expr {$decides - $arrives}]]
}
