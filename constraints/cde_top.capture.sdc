# the capture mode puts every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]
source constraints/cde_top.test.sdc

# Every first stage samples another functional domain or a port of one, and the holding register and table
# select take the AHB side's staged word and table select. The tester masks all of them in the unload after
# a capture (the specification, section Capture), so these hold checks are cut. Paths to the holding register
# from its own core domain stay timed.
set_false_path -hold -to $first_stages
set ahb_staged [get_pins {u_ahb_regs.stage*/CLK u_ahb_regs.commit_word*/CLK u_ahb_regs.commit_table*/CLK u_ahb_regs.table_select*/CLK}]
set_false_path -hold -from $ahb_staged -to $core_holding
