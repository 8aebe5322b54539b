# ROOT GATES BY SITE
# A dict from each lane instance, or top, to its root gates. Each entry pairs
# the gate with the lane clock pin on its output net, which is empty at the top.
proc root_gates {} {
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set site top
    set lane_pin ""
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "skew_lane"} {
          set site [[$iterm getInst] getName]
          set lane_pin $iterm
        }
      }
    }
    dict lappend sites $site [list $inst $lane_pin]
  }

  set lanes [lsearch -all -inline -glob [dict keys $sites] u_lane*]
  if {[llength $lanes] != 8 || ![dict exists $sites top]
      || [llength [concat {*}[dict values $sites]]] != 27} {
    utl::error FLW 410 "expected three root gates at each of 8 lanes and 3 at the top, found\
      [dict map {site gates} $sites {llength $gates}]"
  }
  return $sites
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LANE TREE DELAY
# The lane's latest register behind a clock pin, from max_clock_tree_path in
# its view at the given input slew. The lane's registers lie within a
# few ps of their latest one.
proc lane_tree_delay {library pin slew} {
  set file [open $library]
  set text [read $file]
  close $file
  set body ""
  if {[regexp -indices [format {pin\("?%s"?\) \{} $pin] $text start]} {
    set body [string range $text [lindex $start 0] [string first "\n    \}" $text [lindex $start 0]]]
  }
  set path_pattern {max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
  if {![regexp $path_pattern $body -> template values]
      || ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index]} {
    utl::error FLW 420 "no max_clock_tree_path for $pin in $library"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

# ARRIVALS
# With the derates unset, the late arrival is the slow corner's and the early
# one the fast corner's, so a side names a corner: max is slow, min is fast.
proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

# Mean arrival at the edge-triggered registers behind a gate.
proc mean_register_arrival {gate side} {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set total 0.0
  set count 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[info exists ::register_clock_pins($name)]} {
        set total [expr {$total + [arrival [get_pins $name] $side]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 421 "no registers behind [$gate getName]"
  }
  return [expr {$total / $count}]
}

# Mean arrival at the clock pins on a buffer's output net.
proc mean_load_arrival {buffer side} {
  set total 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set total [expr {$total + [arrival $pin $side]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc lane_pin {lane_iterm} {
  return [get_pins "[[$lane_iterm getInst] getName]/[[$lane_iterm getMTerm] getName]"]
}

# A lane's registers: the latest one behind a lane clock pin.
proc lane_register_arrival {lane_iterm side} {
  set pin [lane_pin $lane_iterm]
  set slew [get_property $pin slew_${side}_rise]
  return [expr {[arrival $pin $side] + [lane_tree_delay $::lane_library($side) \
    [[$lane_iterm getMTerm] getName] $slew]}]
}

proc lane_gates {sites} {
  set entries {}
  dict for {site gates} $sites {
    if {$site ne "top"} {
      lappend entries {*}$gates
    }
  }
  return $entries
}

# The clock of one of the top's own gates, by its name.
proc top_gate_clock {gate} {
  if {![regexp {top_(core|half|quarter)} [$gate getName] -> clock]} {
    utl::error FLW 423 "top gate [$gate getName] names no clock"
  }
  return clk_$clock
}

# Mean arrival at the lanes' registers of a clock.
proc lane_register_target {lane_gates clock side} {
  set times {}
  foreach entry $lane_gates {
    set lane_iterm [lindex $entry 1]
    if {[[$lane_iterm getMTerm] getName] eq $clock} {
      lappend times [lane_register_arrival $lane_iterm $side]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Register clock pins and the lane's views, for the procedures above.
proc note_clock_sinks {} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set ::register_clock_pins([get_full_name $pin]) 1
  }
  set ::lane_library(max) [lsearch -inline -glob $::env(SLOW_LIB_FILES) *skew_lane_slow.lib]
  set ::lane_library(min) [lsearch -inline -glob $::env(FAST_LIB_FILES) *skew_lane_fast.lib]
}

# PAD CELLS
# Gaps of a measure to its targets, one for each side that has a target, and
# their cost, which weighs both corners alike.
proc clock_gaps {measure targets} {
  dict map {side target} $targets {
    expr {$target - [{*}$measure $side]}
  }
}

proc gap_cost {gaps} {
  set cost 0.0
  foreach gap [dict values $gaps] {
    set cost [expr {$cost + abs($gap)}]
  }
  return $cost
}

# The same buffer in each threshold flavour, which share one footprint.
proc flavours {master} {
  regsub {_(L|R|SL)$} $master "" stem
  return [list ${stem}_L ${stem}_R ${stem}_SL]
}

# Each pad in turn, from the last, takes the candidate cell that lowers the
# cost most, until the cost is within the goal or a round changes nothing.
# Cells of other flavours slow the slow corner more or less than the fast
# one, which lets the pads meet both corners.
proc refine_pads {pads measure targets candidates goal} {
  set cost [gap_cost [clock_gaps $measure $targets]]
  for {set round 0} {$round < 4 && $cost > $goal} {incr round} {
    set changed 0
    foreach pad [lreverse $pads] {
      if {$cost <= $goal} {
        break
      }
      set best [[$pad getMaster] getName]
      foreach cell [{*}$candidates $best] {
        $pad swapMaster [[ord::get_db] findMaster $cell]
        set trial [gap_cost [clock_gaps $measure $targets]]
        if {$trial < $cost - 0.2} {
          set best $cell
          set cost $trial
          set changed 1
        }
      }
      $pad swapMaster [[ord::get_db] findMaster $best]
    }
    if {!$changed} {
      break
    }
  }
  return $cost
}
