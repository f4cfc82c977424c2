source flow/flat_read.tcl

# the mean register arrival from which the output budgets count, by which the top's layout is compared (not judged)
foreach mode $modes clock {core_clk scan_clk scan_clk} {
  set_mode $mode
  puts [format "flat: %s %s %s mean register arrival %.1f ps (not judged)" $corner $mode $clock [mean_clock_arrival $clock $mode]]
}
set_mode func

# slack by mode
foreach mode $modes {
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side -scene $mode]
    set total [total_negative_slack -$side -scene $mode]
    if {abs($worst) > 1e6} {
      lappend misses "$mode: no $check check is timed"
      continue
    }
    if {$worst < 0} {
      lappend misses [format "%s: %s slack %.1f ps" $mode $check $worst]
    }
    lappend figures [format "%s wns %.1f ps tns %.1f ps" $check $worst $total]
  }
  puts "flat: $corner $mode [join $figures {, }]"
  foreach {name ports} {"east outputs" {outx_* outy_*} "AHB outputs" {hrdata* hreadyout hresp}} {
    set ends [sta::find_timing_paths -to [get_ports $ports] -path_delay min -scenes $mode -group_path_count 1]
    if {[llength $ends]} {
      puts [format "flat: %s %s %s hold %.1f ps (not judged apart)" $corner $mode $name [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
  report_checks -scenes $mode -path_delay max -format end -group_path_count 5
  report_checks -scenes $mode -path_delay min -format end -group_path_count 5
  report_checks -scenes $mode -path_delay min_max -format full_clock -digits 1
}

set report_tag flat:
set offset_tag offset:
source flow/flat_clocks.tcl

# delay of one count chain buffer in lane 0, by master, from which the chain is set (not judged)
set chain_delays {}
foreach cell [get_cells -quiet u_lane0/count_delay_0_*] {
  set figures {}
  foreach direction {input output} {
    set pin [get_pins -of_objects $cell -filter "direction == $direction"]
    with_output_to_variable text [list report_arrival -scene func -digits 3 $pin]
    if {[regexp -line "^\\(lnk0_clk v\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> - rise - fall]} {
      lappend figures [expr {($rise + $fall) / 2}]
    }
  }
  if {[llength $figures] == 2} {
    dict lappend chain_delays [get_property $cell ref_name] [expr {[lindex $figures 1] - [lindex $figures 0]}]
  }
}
if {[dict size $chain_delays] == 0} {
  lappend misses "u_lane0 has no timed count chain buffer"
}
dict for {master delays} $chain_delays {
  puts [format "flat: %s count chain %s %.1f ps, mean of %d" $corner $master \
    [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [llength $delays]]
}

if {[llength $misses]} {
  puts "flat: $corner fails, [llength $misses] misses:"
  foreach miss [lrange $misses 0 59] { puts "flat: $corner miss: $miss" }
  exit 1
}
puts "flat: $corner passed"
