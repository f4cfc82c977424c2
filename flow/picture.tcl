read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT)

# cells, macros and the named layers; signal nets only where the routed layers are asked for
set view {
  set routed [expr {"M2" in $::env(LAYERS)}]
  gui::set_display_controls "Nets/*" visible $routed
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
}
gui::show $view false
