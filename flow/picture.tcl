foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, blocks and the TopMetal1 straps, since wires would hide them
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::fit

# An area must be given: without it, the image is not written.
set die [ord::get_die_area]
save_image -area $die -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
