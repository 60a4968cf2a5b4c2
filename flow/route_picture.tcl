foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal and clock wires over and between the blocks, without the supply grid and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::fit

# An area must be given: without it, the image is not written.
set die [ord::get_die_area]
save_image -area $die -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
