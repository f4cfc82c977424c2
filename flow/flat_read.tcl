# limits of the specification, in ps
set core_insertion_limit 600
set core_skew_limit 100
set capture_insertion_limit 200
set capture_skew_limit 30
set link_skew_limit 80
set decision_offset_limit 30
set capture_flop_count 66
set lanes 8

# one corner a session, with the eight lanes linked into the top
set corner $::env(CORNER)
set libs [concat $::env([string toupper $corner]_LIBS) $::env(MEMORY_LIBS)]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design cde_top

# every mode in the session; the port budgets follow the mean clock arrival once the top has its tree
set modes {func shift capture}
set clock_tree_built [expr {$::env(TOP_STAGE) ne "5_placed"}]
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libs
}
# parasitics once every scene stands, so that each scene times with them
read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}

# every driver of a load has parasitics, tie cells aside
set misses {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    lappend misses "the annotation report names $name, which is no pin or port"
    continue
  }
  if {![get_property $pin is_port]} {
    set inputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"]
    if {[llength $inputs] == 0} continue
  }
  set net [get_property $pin net]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  lappend bare [get_full_name $pin]
}
puts "flat: $corner [llength $bare] drivers of loads have no parasitics"
if {[llength $bare]} {
  lappend misses "[llength $bare] drivers of loads have no parasitics, such as [lrange $bare 0 4]"
}

foreach mode $modes {
  read_sdc -mode $mode constraints/cde_top.$mode.sdc
}

set capture_pattern [apply {{} { source flow/cde_lane.tcl; return $capture_flops }}]

# The lane's own crossing exceptions and bank derates are written against its ports and reach no
# lane when the top's constraints are read, so they are applied to every lane instance here.
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
  set first_stages [get_pins -quiet {u_lane*/*sync.stage[0]*/D}]
  if {[llength $first_stages] == 0} {
    lappend misses "$mode: no first synchronizer stage found in the lanes"
    continue
  }
  set_max_delay 1000 -ignore_clock_latency -to $first_stages
  # the lane's shift constraints keep these hold checks, since its first stages take the chain on D there
  if {$mode ne "shift"} {
    set_false_path -hold -to $first_stages
  }
  # in the test modes the reset ports keep the two periods that the top's constraints give them, into the lanes too
  if {$mode ne "func"} {
    set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn lnk*_rst_n}] -to $first_stages
  }
}
set_mode func
set count_stages [get_pins -quiet {u_lane*/*count_sync.stage[0]*/D}]
if {[llength $count_stages] != 3 * $lanes} {
  lappend misses "found [llength $count_stages] first stages of the block count synchronizers, not [expr {3 * $lanes}]"
} else {
  set_max_delay 700 -ignore_clock_latency -to $count_stages
}
