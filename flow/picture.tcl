read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT)

# cells, macros and the upper straps, without signal nets
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M6 M7 M9} { gui::set_display_controls "Layers/$layer" visible true }
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
}
gui::show $view false
