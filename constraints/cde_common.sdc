# on-chip variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port is driven by a buffer and loaded, outside the block
set_load 5 [all_outputs]
# timing views of a block leave the drivers out, which would otherwise enter every arc of the view
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
