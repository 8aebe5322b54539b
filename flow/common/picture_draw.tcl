gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# Only the README's picture sets PICTURE_ONLY. It shows the labelled blocks in
# place of the routing.
if {[info exists ::env(PICTURE_ONLY)]} {
  source [file join [file dirname [info script]] picture_labels.tcl]
}
set die [[ord::get_db_block] getDieArea]
set width_um [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pixels 1600
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
save_image -resolution [expr {max(0.05, $width_um / double($pixels))}] $::env(PICTURE_OUT)
if {[info exists ::env(PICTURE_ONLY)]} {
  return
}

# PLACEMENT DENSITY
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution [expr {max(0.05, $width_um / 1600.0)}] [file rootname $::env(PICTURE_OUT)]_density.png
