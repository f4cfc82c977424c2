proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "synthesis needs $name" }
  return [string trim $::env($name)]
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
file mkdir $out
set_thread_count [need THREADS]

# cells of the slow corner, then the macros, whose files are in ns
read_liberty -dont_use [need SYNTH_DONT_USE] {*}[need SYNTH_CELL_LIBS]
read_liberty {*}[need SYNTH_MACRO_LIBS]
read_lef {*}[need TECH_LEF] {*}[need CELL_LEFS] {*}[need SYNTH_MACRO_LEFS]
flow_source [need SET_RC_TCL]

set options {}
foreach setting [split [string trim [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]]] {
  if {$setting ne ""} { lappend options -parameter $setting }
}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend options -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$options {*}[need SYNTH_RTL]

# registers pair by name with the source, for the equivalence proof and the register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sdc [need SYNTH_SDC]
read_sdc -read_dir [need SIGNOFF_SDC_DIR] $sdc
file copy -force $sdc $out/synth.sdc

file delete -force $out/stages
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
