# Layout picture of a placed or routed level

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without the row and track grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true

# Frame the whole die, which an offscreen window does not know by itself
save_image -area [ord::get_die_area] -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
exit
