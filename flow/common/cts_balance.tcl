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

proc balance_clock_trees {clocks tolerance cell} {
  estimate_parasitics -placement
  set means {}
  foreach clock $clocks {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]

  foreach clock $clocks {
    set source [lindex [get_ports -quiet $clock] 0]
    if {$source eq ""} {
      utl::error FLW 301 "clock $clock has no port to balance from"
    }
    set added 0
    while {$latest - [dict get $means $clock] > $tolerance && $added < 24} {
      set net [get_nets -of_objects $source]
      insert_buffer -buffer_cell $cell -net [get_name $net] \
        -buffer_name "${clock}_balance" -net_name "${clock}_balance"
      incr added
      estimate_parasitics -placement
      dict set means $clock [mean_clock_arrival $clock]
    }
    utl::info FLW 302 [format "clock %s: %d balance buffers, mean arrival %.1f against %.1f" \
      $clock $added [dict get $means $clock] $latest]
  }
}

# The clocks of a level leave one root at the top, but the tree builder
# balances each clock alone. Each early tree gets delay buffers at its port
# until its mean arrival is within CLOCK_BALANCE_PS of the latest tree.
balance_clock_trees $::env(CLOCK_BALANCE) $::env(CLOCK_BALANCE_PS) $::env(CLOCK_BALANCE_CELL)
detailed_placement
