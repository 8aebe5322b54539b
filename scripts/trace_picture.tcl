foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CLASSES OF THE ADDED CELLS
# The list comes from the count of the same top. A cell that the layout does
# not hold with the same master means the two come from different runs.
set by_name {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set by_name [regsub -all {\\(.)} [$inst getName] {\1}] $inst
}
set class_cells {}
set channel [open $::env(PICTURE_CLASSES)]
gets $channel header
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master class
  if {![dict exists $by_name $name]} {
    error "trace picture: $name of the class list is not in $::env(PICTURE_DEF)"
  }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "trace picture: $name is [[$inst getMaster] getName] in the layout and $master in the class list"
  }
  dict lappend class_cells $class $inst
}
close $channel
if {[dict size $class_cells] == 0} {
  error "trace picture: no cells in $::env(PICTURE_CLASSES)"
}

gui::show "source [file join [file dirname [info script]] trace_picture_draw.tcl]" false
