# one corner a session, from the hand-off netlists and parasitics
set level $::env(LEVEL)
set corner $::env(CORNER)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MEMORY_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# lanes linked from their own netlist take their own parasitics
set expanded_lanes [get_cells -quiet -filter "ref_name == cde_lane && is_hierarchical == 1"]
if {$::env(LANE_SPEF) ne ""} {
  if {[llength $expanded_lanes] == 0} {
    error "parasitics of the lanes are given, but no lane is linked from its netlist"
  }
  foreach lane $expanded_lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}

# every driver of a load has parasitics, tie cells aside
if {$::env(SPEF) ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach name [lmap line [split $annotation \n] { string trim $line }] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] drivers of loads have no parasitics, such as [lrange $bare 0 2]"
  }
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The lane's own crossing exceptions and bank derates name its pins and reach no expanded lane from the
# top's constraints, so they are applied to every lane instance here, as in flat timing.
if {[llength $expanded_lanes]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set first_stages [get_pins {u_lane*/*sync.stage[0]*/D}]
  set_max_delay 1000 -ignore_clock_latency -to $first_stages
  set_false_path -hold -to $first_stages
  set_max_delay 700 -ignore_clock_latency -to [get_pins {u_lane*/*count_sync.stage[0]*/D}]
}
