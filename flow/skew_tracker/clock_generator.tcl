# CLOCK GENERATOR
# The generator's cells (test multiplexer, phase counter, the top's own gates
# and the reset synchronizers) are fixed in a block on the die's centre line,
# from the top row down, under the clock pins. Each row is filled from the
# centre outwards, so the multiplexer and the top's gates sit nearest the
# pins. This is done before global placement, so the band is placed around
# them. A fence would do the same, but over the band's gapped rows it stops
# the sign-off's placement check.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {12 * $microns}]

proc generator_rank {inst} {
  set name [$inst getName]
  if {[string match "u_clkgen.u_root_mux*" $name]} {
    return 0
  }
  if {[string match "u_clkgen.u_gate_top_*" $name]} {
    return 1
  }
  return 2
}

set cells {}
foreach inst [$block getInsts] {
  if {[string match "u_clkgen.*" [$inst getName]] && ![$inst isFixed]} {
    lappend cells [list [generator_rank $inst] [$inst getName] $inst]
  }
}
set cells [lmap entry [lsort -index 1 [lsort -integer -index 0 $cells]] {lindex $entry 2}]

# Sites already taken by fixed cells and macros
set rows [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend obstacles [$inst getBBox]
  }
}

set placed 0
foreach row $rows {
  if {$placed == [llength $cells]} {
    break
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set low [expr {max([$box xMin], $centre - $half_width)}]
  set high [expr {min([$box xMax], $centre + $half_width)}]
  if {$high <= $low} {
    continue
  }
  set first [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
  set count [expr {($high - $first) / $site}]
  set free [lrepeat $count 1]
  foreach obstacle $obstacles {
    if {[$obstacle yMax] <= [$box yMin] || [$obstacle yMin] >= [$box yMax]} {
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$first + $i * $site}]
      if {$x + $site > [$obstacle xMin] && $x < [$obstacle xMax]} {
        lset free $i 0
      }
    }
  }

  # Centre outwards: cells go right and left of the middle in turn.
  set right [expr {($centre - $first) / $site}]
  set left $right
  set side 1
  while {$placed < [llength $cells]} {
    set inst [lindex $cells $placed]
    set width [expr {[[$inst getMaster] getWidth] / $site}]
    set start -1
    foreach try [list $side [expr {!$side}]] {
      if {$try} {
        for {set at $right} {$at + $width <= $count} {incr at} {
          if {[lsearch -exact [lrange $free $at [expr {$at + $width - 1}]] 0] < 0} {
            set start $at
            set right [expr {$at + $width}]
            break
          }
        }
      } else {
        for {set at [expr {$left - $width}]} {$at >= 0} {incr at -1} {
          if {[lsearch -exact [lrange $free $at [expr {$at + $width - 1}]] 0] < 0} {
            set start $at
            set left $at
            break
          }
        }
      }
      if {$start >= 0} {
        break
      }
    }
    if {$start < 0} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$first + $start * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    for {set i $start} {$i < $start + $width} {incr i} {
      lset free $i 0
    }
    set side [expr {!$side}]
    incr placed
  }
}
if {$placed != [llength $cells]} {
  utl::error FLW 502 "fixed $placed of [llength $cells] clock generator cells"
}
utl::info FLW 503 "$placed clock generator cells fixed on the centre line"
