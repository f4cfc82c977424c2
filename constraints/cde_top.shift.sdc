# the shift mode puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]
source constraints/cde_top.test.sdc

# a first stage holds no scan state, so what it samples while the chains shift is never used
set_false_path -hold -to $first_stages
# the core takes the staged table word and the table select from the AHB side only behind a synchronized
# request; here the flops that hold them shift on their scan inputs, so their functional inputs, which
# the two trees reach 265 ps apart, are never captured
set_false_path -hold -to $core_holding
