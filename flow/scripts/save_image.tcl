# Picture of a layout from its DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.05 $::env(IMAGE_OUT)
