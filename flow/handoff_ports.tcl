# worst slack at every port with its budget counted from the clock pin, in both the routed level and
# its timing view; the routed level also gives the spread of each clock's arrival at its registers
set clock_tree_built 0
source flow/handoff_read.tcl
set out [open $::env(PORTS) w]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set row [list slack $name [get_property $port direction]]
  foreach side {max min} {
    set ends [sta::find_timing_paths -through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend row INF - 0
      continue
    }
    set end [lindex $ends 0]
    # a bound that ignores clock latency can't be carried by an arc that counts from the clock pin
    lappend row [format %.3f [get_property $end slack]] [format %.3f [get_property $end arrival]] [$end is_path_delay]
  }
  puts $out [join $row \t]
}

# the rising edge of each clock at its rising-edge registers, early and late
if {$::env(ROLE) eq "routed"} {
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {[regexp -line "^\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> rise_early rise_late] && $rise_early ne "---"} {
        lappend early $rise_early
        lappend late $rise_late
      }
    }
    if {[llength $early] == 0} {
      error "$clock_name reaches no rising-edge register"
    }
    puts $out [join [list insertion $port [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] \t]
  }
}
close $out
puts "ports: $::env(ROLE) $corner written to $::env(PORTS)"
