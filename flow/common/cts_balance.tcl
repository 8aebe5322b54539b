proc mean_clock_arrival {clock} {
  set pins [get_pins -of_objects [all_registers -clock [get_clocks $clock]] \
    -filter "direction == input && is_clock"]
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# PIN BUFFERS
# Each clock port drives one buffer of the same cell beside its pin. The top
# then sees the same load on every clock pin, and a tree whose first buffer
# the tree builder put far inside starts at the pin like the others.
proc buffer_clock_pins {clocks cell} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin_nets {}
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 301 "clock $clock has no port to balance from"
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($microns)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($microns)}]
    set buffer [insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
      -location [list $x $y] -buffer_name "${clock}_pin" -net_name "${clock}_pin"]
    dict set pin_nets $clock [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
  return $pin_nets
}

proc balance_clock_trees {clocks tolerance cell pin_cell} {
  set pin_nets [buffer_clock_pins $clocks $pin_cell]
  estimate_parasitics -placement
  set means {}
  foreach clock $clocks {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]

  # Delay buffers go right after the pin buffer, so the pin still sees the
  # same single load.
  foreach clock $clocks {
    set net [dict get $pin_nets $clock]
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    while {$latest - [dict get $means $clock] > $tolerance && $added < 24} {
      set buffer [insert_buffer -buffer_cell $cell -net $net \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
        -buffer_name "${clock}_balance" -net_name "${clock}_balance"]
      set net [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      incr added
      estimate_parasitics -placement
      dict set means $clock [mean_clock_arrival $clock]
    }
    utl::info FLW 302 [format "clock %s: %d balance buffers, mean arrival %.1f against %.1f" \
      $clock $added [dict get $means $clock] $latest]
  }
}

# The clocks of a level leave one root at the top, but the tree builder
# balances each clock alone. Each early tree gets delay buffers behind its pin
# buffer until its mean arrival is within CLOCK_BALANCE_PS of the latest tree.
balance_clock_trees $::env(CLOCK_BALANCE) $::env(CLOCK_BALANCE_PS) $::env(CLOCK_BALANCE_CELL) \
  $::env(CLOCK_PIN_CELL)
detailed_placement
