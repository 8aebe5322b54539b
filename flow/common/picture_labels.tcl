set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# BLOCK VIEW
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# LANES AND SRAMS
# The SRAMs are narrower than their names. The accumulator labels go below the
# row of SRAMs and the others above it, which leaves each label room.
proc label_block {inst text group color side} {
  gui::highlight_inst [$inst getName] $group
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  switch $side {
    inside { gui::add_label $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $text center $color 14 }
    below  { gui::add_label $x [expr {[$box yMin] / $::dbu - 1.0}] $text "top center" $color 14 }
    above  { gui::add_label $x [expr {[$box yMax] / $::dbu + 1.0}] $text "bottom center" $color 14 }
  }
}

set generator_x {}
set labelled {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clkgen.* $name]} {
    gui::highlight_inst $name 4
    set box [$inst getBBox]
    lappend generator_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend labelled [regsub {\d+(\..*)?$} $name {}]
  if {[regexp {^u_lane(\d+)$} $name -> index]} {
    label_block $inst "lane $index" 0 white inside
  } elseif {[regexp {^u_accum_ram(\d+)\.} $name -> index]} {
    label_block $inst "accum $index" 1 yellow below
  } elseif {[regexp {^u_tapset_ram(\d+)\.} $name -> index]} {
    label_block $inst "tap-set $index" 2 cyan above
  } elseif {[regexp {^u_state_ram(\d+)\.} $name -> index]} {
    label_block $inst "state $index" 3 magenta above
  }
}

# A renamed or missing block would only drop its label, so the count of each
# kind is checked before the picture is saved.
foreach {kind expected} {u_lane 8 u_accum_ram 8 u_tapset_ram 4 u_state_ram 2} {
  set found [llength [lsearch -all -exact $labelled $kind]]
  if {$found != $expected} {
    error "picture: $found instances of $kind, expected $expected"
  }
}
if {[llength $generator_x] == 0} {
  error "picture: no u_clkgen cells"
}

# CLOCK GENERATOR
# Its cells fill a strip a few rows high along the top edge, so the label goes
# just above the die, over the middle cell. The median is used because a
# stray gate cell would stretch a bounding box.
set x [lindex [lsort -real $generator_x] [expr {[llength $generator_x] / 2}]]
set y [expr {[[$block getDieArea] yMax] / $dbu + 1.0}]
gui::add_label $x $y "clock generator" "bottom center" "#ff6060" 14
