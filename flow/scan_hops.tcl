# scan hops are timed in this mode too, so that hold repair covers the shift paths; the enable itself
# is static here and switches only with the functional clocks stopped
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
