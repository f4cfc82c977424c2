source flow/read.tcl

source flow/spares.tcl

global_placement -timing_driven -density $place_density -random_seed 1
run_hook after_global_placement

# scan chains by clock domain, stitched in bands across the placement
source flow/stitch.tcl
save_stage 4_global
write_verilog $results/4_global.v
