# Layout picture of a placed or routed level

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply grid, which would cover the cells and signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false

# Frame the whole die, which an offscreen window does not know by itself
save_image -area [ord::get_die_area] -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
exit
