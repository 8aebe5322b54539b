source $::env(FLOW_SCRIPTS)/common/pins.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Each lane's samples enter right below it, and its taps leave right above it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "skew_lane"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> i
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($microns)}]
  set right [expr {[$box xMax] / double($microns)}]
  set low [expr {128 * $i}]
  set samples [list "sample_valid\[$i\]"]
  for {set bit $low} {$bit < $low + 128} {incr bit} {
    lappend samples "sample_data\[$bit\]"
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left $right] -pin_names $samples

  set taps [list "tapset_valid\[$i\]"]
  for {set bit [expr {64 * $i}]} {$bit < 64 * $i + 64} {incr bit} {
    lappend taps "tapset_taps\[$bit\]"
  }
  for {set bit [expr {8 * $i}]} {$bit < 8 * $i + 8} {incr bit} {
    lappend taps "tapset_delay\[$bit\]"
  }
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $left $right] -pin_names $taps
}

# CLOCKS
set_io_pin_constraint -region [north_centre_region 2.0] -pin_names {clk_core scan_clk}

# WEST AND EAST EDGES
set_io_pin_constraint -region left:* -pin_names [ports_matching {s_axi_* rst_n}]
set_io_pin_constraint -region right:* -pin_names [ports_matching {test_mode scan_en scan_in* scan_out* divider_phase*}]
