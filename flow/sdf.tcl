# delays of the routed top with its eight lanes at one corner, for the simulator
set corner $::env(CORNER)
set libs [concat $::env([string toupper $corner]_LIBS) $::env(MEMORY_LIBS)]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design cde_top

read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}
read_sdc constraints/cde_top.func.sdc
set_propagated_clock [all_clocks]

# The derates of the constraints are set back to 1, so that the file holds the corner's own delays;
# a simulation times clock and data with one value each and has no use for early and late bounds.
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
  set_timing_derate -$side 1.0 -cell_delay [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_32x46}]
}

# every driver of a load has parasitics, tie cells aside
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts "sdf: the annotation report names $name, which is no pin or port"
    exit 1
  }
  if {![get_property $pin is_port]} {
    set inputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"]
    if {[llength $inputs] == 0} continue
  }
  set net [get_property $pin net]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  incr bare
}
if {$bare} {
  puts "sdf: $corner has $bare drivers of loads without parasitics"
  exit 1
}

# arcs cut by the case analysis (scan paths, set and reset) get their values too
write_sdf -divider / -digits 3 -compute_unused_arcs $::env(SDF)

# The bench finds the core edge that launched a beat from this delay, the rise of the valid outputs
# after a core edge at the pins, because it is more than half a period at the slow corner.
set arrivals {}
foreach port {outx_valid outy_valid} {
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
  if {![regexp -line {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "sdf: $port has no arrival from the rising core clock"
    exit 1
  }
  lappend arrivals $early $late
}
set output_delay [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
set file [open $::env(PLUSARGS) w]
puts $file [format "+output_delay_ps=%.1f" $output_delay]
close $file
puts [format "sdf: %s written, valid outputs %.1f to %.1f ps after a core edge" $corner \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
