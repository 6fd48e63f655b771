# Layout picture of the top with the cells of a change

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply grid and the signal wires, so that the new cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false

# Highlight the new cells
foreach pattern $::env(PICTURE_CELLS) {
  select -type Inst -name $pattern -highlight 0
}

save_image -area [ord::get_die_area] -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
exit
