# the shift mode puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
source constraints/cde_top.test.sdc

# A first stage that is a scan flop holds no scan state on D, so what it samples while the chains shift is
# never used. A first stage with a reset takes the chain on D through its scan mux here, so its hold stays.
set scan_first_stages [get_pins -quiet -of_objects [get_cells -quiet -of_objects $first_stages -filter "ref_name =~ SDF*"] \
  -filter "lib_pin_name == D"]
if {[llength $scan_first_stages]} {
  set_false_path -hold -to $scan_first_stages
}
# the core takes the staged table word and the table select from the AHB side only behind a synchronized
# request; here the flops that hold them shift on their scan inputs, so their functional inputs, which
# the two trees reach 265 ps apart, are never captured
set_false_path -hold -to $core_holding
