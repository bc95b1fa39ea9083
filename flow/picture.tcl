read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Pin Markers" visible true
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
