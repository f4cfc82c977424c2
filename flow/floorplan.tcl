source flow/read.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
proc snap {value step} { expr {round($value / $step) * $step} }

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
source flow/outline_$level.tcl
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
source flow/macros_$level.tcl

# pins
source flow/pins_$level.tcl

# rows and taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y [expr {[info exists row_halo_y] ? $row_halo_y : $row_halo}]
run_hook after_floorplan

report_design_area
save_stage 1_floorplan
