proc ports_matching {patterns {exclude {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set hit 0
      }
    }
    if {$hit} {
      lappend names $name
    }
  }
  return $names
}

# Pins within half_width um of the middle of the north edge.
proc north_centre_region {half_width} {
  set die [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set centre [expr {([$die xMin] + [$die dx] / 2.0) / $microns}]
  return [format "top:%.3f-%.3f" [expr {$centre - $half_width}] [expr {$centre + $half_width}]]
}
