# repair on extracted wires, routed again round by round; a level may ask for every net in full
if {![info exists ::routed_extraction]} {
  set ::routed_extraction {}
}
# Hold is repaired where it misses the margin alone: by default the routed repair also pads ends that meet
# it, for coupling that the sign-off does not time (968 buffers at the top).
repair_routed_timing -extract_args [concat -ext_model_file $::env(RCX_RULES) $::routed_extraction] \
  -setup_margin $::setup_margin -hold_margin $::hold_margin -hold_args -hold_missed_only
