foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image draws nothing in batch mode, so the drawing runs inside a
# hidden window.
gui::show "source [file join [file dirname [info script]] picture_draw.tcl]" false
