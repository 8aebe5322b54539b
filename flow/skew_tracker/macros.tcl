set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

proc to_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Snap down to a grid in um.
proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# LANE ROW
set lane_master [[ord::get_db] findMaster skew_lane]
set lane_width [expr {[$lane_master getWidth] / double($microns)}]
set lane_height [expr {[$lane_master getHeight] / double($microns)}]
set lane_pitch $::env(LANE_PITCH)
set lane_x0 $::env(EDGE_MARGIN)
set lane_y $::env(SOUTH_STRIP)
set lane_count 0
for {set i 0} {$i < 8} {incr i} {
  set lane [macros_of skew_lane "u_lane$i"]
  if {[llength $lane] != 1} {
    utl::error FLW 201 "expected one lane u_lane$i, found [llength $lane]"
  }
  place_fixed $lane [expr {$lane_x0 + $i * $lane_pitch}] $lane_y R0
  incr lane_count
}

# Lane i spans [lane_left i, lane_left i + lane_width].
proc lane_left {i} {
  return [expr {$::env(EDGE_MARGIN) + $i * $::env(LANE_PITCH)}]
}
# Centre of the channel between lanes i and i+1.
set channel [expr {$lane_pitch - $lane_width}]
proc boundary_centre {i width channel} {
  return [expr {[lane_left $i] + $width + $channel / 2.0}]
}

# CHANNELS
# The channels beside the lanes stay plain. Their rows would be too short for
# well taps, so every row that meets the lane row is removed.
set row_bottom [to_dbu [expr {$lane_y - $halo}]]
set row_top [to_dbu [expr {$lane_y + $lane_height + $halo}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_bottom && [$box yMin] < $row_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}

# BAND
set band_y [expr {$lane_y + $lane_height + $::env(BAND_GAP)}]

# Accumulator SRAMs sit at the west end of their lane's span, mirrored so the
# left-edge pins face the accumulator logic above the middle of the lane.
for {set i 0} {$i < 8} {incr i} {
  set ram [macros_of fakeregfile_128x64 "u_accum_ram${i}*"]
  if {[llength $ram] != 1} {
    utl::error FLW 202 "expected one accumulator SRAM for lane $i"
  }
  set ram_width [expr {[[$ram getMaster] getWidth] / double($microns)}]
  set x [snap [expr {[lane_left $i] + 4 * $halo + 4.0}] 0.054]
  place_fixed $ram $x [snap [expr {$band_y + $halo}] 0.27] MY
}

# Tap-set SRAM k straddles the boundary of lanes 2k and 2k+1, whose lookups
# it serves in turn, so either side is as near and it stays unmirrored.
for {set k 0} {$k < 4} {incr k} {
  set ram [macros_of fakeram_256x64 "u_tapset_ram${k}*"]
  if {[llength $ram] != 1} {
    utl::error FLW 203 "expected one tap-set SRAM for lanes [expr {2 * $k}] and [expr {2 * $k + 1}]"
  }
  set ram_width [expr {[[$ram getMaster] getWidth] / double($microns)}]
  set x [snap [expr {[boundary_centre [expr {2 * $k}] $lane_width $channel] - $ram_width / 2.0}] 0.054]
  place_fixed $ram $x [snap [expr {$band_y + $halo}] 0.27] R0
}

# State SRAM c sits over the centre of its carrier (lanes 1|2 and 5|6), beside
# its combiner.
for {set c 0} {$c < 2} {incr c} {
  set ram [macros_of fakeram_256x64 "u_state_ram${c}*"]
  if {[llength $ram] != 1} {
    utl::error FLW 204 "expected one state SRAM for carrier $c"
  }
  set ram_width [expr {[[$ram getMaster] getWidth] / double($microns)}]
  set x [snap [expr {[boundary_centre [expr {4 * $c + 1}] $lane_width $channel] - $ram_width / 2.0}] 0.054]
  place_fixed $ram $x [snap [expr {$band_y + $halo}] 0.27] R0
}

# ROOT CLOCK GATES
# A gate whose output reaches a lane's clock pin is placed above that lane's
# clock pins, in the bottom row of the band. The lane's three gates stand side by
# side so their outputs leave together.
proc lane_of_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[[$sink getMaster] getName] eq "skew_lane"} {
      return [list [$sink getName] [[$iterm getMTerm] getName]]
    }
  }
  return ""
}

set site_width 0.054
set row_height 0.27
set placed_gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set target [lane_of_gate $inst]
  if {$target eq ""} {
    continue
  }
  lassign $target lane_name pin
  regexp {(\d+)$} $lane_name -> i
  set offset [lsearch {clk_core clk_half clk_quarter} $pin]
  set gate_width [expr {[[$inst getMaster] getWidth] / double($microns)}]
  set x [snap [expr {[lane_left $i] + $lane_width / 2.0 + ($offset - 1) * ($gate_width + 0.5) - $gate_width / 2.0}] $site_width]
  set row [expr {int(round(($band_y + $row_height - $::env(CORE_INSET)) / $row_height))}]
  set y [expr {$::env(CORE_INSET) + $row * $row_height}]
  place_fixed $inst $x $y [expr {$row % 2 ? "MX" : "R0"}]
  incr placed_gates
}
if {$placed_gates != 24} {
  utl::error FLW 205 "placed $placed_gates lane clock gates, expected 24"
}

utl::info FLW 206 "placed $lane_count lanes, 14 SRAMs and $placed_gates lane clock gates; $removed rows removed beside the lanes"
