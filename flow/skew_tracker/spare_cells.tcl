# SPARE CELLS
# Clusters of unused cells on a regular grid over the top's rows, for later
# metal-only changes. A grid point that falls on a lane or an SRAM moves to
# the nearest free place, or is dropped if that lies more than half a pitch
# away. Every input of a cluster is tied low by the cluster's own tie cell,
# and outputs stay open. Gates and ties are kept from repairs. The flops are
# left free, because the clock tree builder stops at a dont_touch flop, and
# no repair or chain reaches them, as they are created after the chains and
# sit on no timed path.
set spare_pitch 48.0
set spare_reach 40.0
set spare_cells {
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($microns)}] [expr {[$core yMin] / double($microns)}] \
  [expr {[$core xMax] / double($microns)}] [expr {[$core yMax] / double($microns)}]]
set halo $::env(MACRO_HALO)

# BLOCKED AREA
# Lanes and SRAMs with their halo.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($microns) - $halo}] [expr {[$box yMin] / double($microns) - $halo}] \
    [expr {[$box xMax] / double($microns) + $halo}] [expr {[$box yMax] / double($microns) + $halo}]]
}

proc spare_free {x y core_box blocked} {
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x < $cx0 + 2 || $x > $cx1 - 4 || $y < $cy0 + 1 || $y > $cy1 - 1} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Nearest free point along the row or the column, within half a pitch.
proc spare_site {x y reach core_box blocked} {
  if {[spare_free $x $y $core_box $blocked]} {
    return [list $x $y]
  }
  set step 0.54
  for {set offset $step} {$offset <= $reach} {set offset [expr {$offset + $step}]} {
    foreach {dx dy} [list 0 -$offset 0 $offset -$offset 0 $offset 0] {
      if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}] $core_box $blocked]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# GRID
lassign $core_box cx0 cy0 cx1 cy1
set sites {}
for {set y [expr {$cy0 + $spare_pitch / 2}]} {$y < $cy1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$cx0 + $spare_pitch / 2}]} {$x < $cx1} {set x [expr {$x + $spare_pitch}]} {
    set site [spare_site $x $y [expr {$spare_pitch / 2}] $core_box $blocked]
    if {$site eq ""} {
      continue
    }
    set near 0
    foreach other $sites {
      if {hypot([lindex $site 0] - [lindex $other 0], [lindex $site 1] - [lindex $other 1]) < $spare_pitch / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend sites $site
    }
  }
}

# CLUSTERS
# The cells of a cluster stand side by side in one row, with the tie in
# the middle; detailed placement legalizes them with the rest.
set cluster 0
foreach site $sites {
  lassign $site x y
  set tie_net [odb::dbNet_create $block spare_tie_$cluster]
  set cells [linsert $spare_cells 4 $spare_tie]
  set width 0.0
  foreach cell $cells {
    set width [expr {$width + [[$db findMaster $cell] getWidth] / double($microns)}]
  }
  set left [expr {$x - $width / 2}]
  set index 0
  foreach cell $cells {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
    $inst setLocation [expr {round($left * $microns)}] [expr {round($y * $microns)}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth] / double($microns)}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$cell eq $spare_tie} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {![string match DFF* $cell]} {
      set_dont_touch [sta::find_instance [$inst getName]]
    }
    incr index
  }
  set_dont_touch [sta::find_net spare_tie_$cluster]
  incr cluster
}

# REACH
# Distance from every top register to the nearest cluster.
set farthest 0.0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] ix iy
  set ix [expr {$ix / double($microns)}]
  set iy [expr {$iy / double($microns)}]
  set nearest 1e9
  foreach site $sites {
    set nearest [expr {min($nearest, hypot($ix - [lindex $site 0], $iy - [lindex $site 1]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  incr registers
}
utl::info FLW 511 [format "%d spare clusters of %d cells on a %.0f um grid, %d cells; the farthest of %d registers, %s, lies %.1f um from one" \
  $cluster [expr {[llength $spare_cells] + 1}] $spare_pitch [expr {$cluster * ([llength $spare_cells] + 1)}] \
  $registers $farthest_name $farthest]
if {$farthest > $spare_reach} {
  utl::error FLW 512 [format "register %s lies %.1f um from the nearest spare cluster, over %.0f um" $farthest_name $farthest $spare_reach]
}
