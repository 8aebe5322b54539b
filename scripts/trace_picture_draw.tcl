set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# DRAWN CLASSES
# Highlight groups have fixed colours, and the legend repeats them.
set drawn {
  "hold buffers"                              4 "#ff0000" "hold"
  "slew, load and length buffers"             1 "#ffff00" "slew, load and length"
  "rebuffering for setup (placement or repair)" 2 "#00ffff" "setup rebuffering"
  "port buffers"                              0 "#00ff00" "port"
  "tie cells"                                 3 "#ff00ff" "tie"
  "spare cells"                               7 "#4060ff" "spare, each cluster marked +"
}
set not_drawn {
  "SRAM clock buffers" "clock tree buffers behind the top's own gates" "root trunk" "lockup latch branches"
  "clock pads" "scan lockup latches" "logic rebuilt by setup repair"
}
set drawn_labels [lmap {class group color text} $drawn { set class }]
foreach class [dict keys $class_cells] {
  if {$class ni $drawn_labels && $class ni $not_drawn} {
    error "trace picture: class $class is neither drawn nor left out on purpose"
  }
}

foreach {class group color text} $drawn {
  set cells [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : {}}]
  foreach inst $cells {
    gui::highlight_inst [$inst getName] $group
  }
  puts "trace picture: [llength $cells] $class"
}

# SPARE CLUSTERS
# Blue is faint on black, so each cluster also gets a white mark.
set clusters {}
if {[dict exists $class_cells "spare cells"]} {
  foreach inst [dict get $class_cells "spare cells"] {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
dict for {cluster points} $clusters {
  set xs [lmap {x y} $points { set x }]
  set ys [lmap {x y} $points { set y }]
  gui::add_label [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [lindex $ys 0] + center white 16
}

# LANES
foreach inst [$block getInsts] {
  if {[regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      "lane $index" center white 14
  }
}

# LEGEND
# It stands in a strip below the die, one class after another, spaced by the
# length of each label at about 10 pixels a character.
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1600}]
set resolution [expr {$width / double($pixels)}]
set x 4.0
foreach {class group color text} $drawn {
  set count [expr {[dict exists $class_cells $class] ? [llength [dict get $class_cells $class]] : 0}]
  set label "$text ($count)"
  gui::add_label $x -6.0 $label "left center" $color 14
  set x [expr {$x + ([string length $label] + 4) * 10 * $resolution}]
}

save_image -area [list 0 -12 $width $height] -resolution $resolution $::env(PICTURE_OUT)
