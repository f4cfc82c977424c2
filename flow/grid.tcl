source flow/read.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/grid_$level.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
run_hook after_grid
save_stage 2_grid
