gui::fit
gui::set_display_controls "*" visible false
if {[info exists ::env(IMAGE_HEATMAP)] && $::env(IMAGE_HEATMAP) ne ""} {
  # the heat map alone, over the outline
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/$::env(IMAGE_HEATMAP)" visible true
} else {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)
gui::hide
