# Picture of a layout from its DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# microns per pixel: fine for inspection, coarse for the run records
set resolution 0.05
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_OUT)
