set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set max_flops [expr {[info exists ::env(SCAN_MAX_FLOPS)] ? $::env(SCAN_MAX_FLOPS) : 1500}]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net back through buffers and inverters to its port or gate.
proc clock_root {net} {
  global clock_roots
  set start $net
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  while {$root eq ""} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      set root [$net getName]
      break
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
    }
  }
  set clock_roots($start) $root
  return $root
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 111 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 112 "scan port $name is missing"
  }
  set old_net [$bterm getNet]
  if {$old_net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  # Remove the tie cell that held the output low before stitching.
  if {[llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match "TIE*" [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    } elseif {[llength $iterms] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  return $bterm
}

proc link_latch {block master name data_net clock_net location} {
  set latch [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out_net
  lassign $location x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out_net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $root]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  utl::error FLW 113 "no scan flops to stitch"
}

# ORDER BY LOCATION
# Upright strips from west to east, walked up and down in turn.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set microns [$block getDbUnitsPerMicron]
set area_um2 [expr {double($core_width) * $core_height / $microns / $microns}]
set strip [expr {int($microns * max(2.0, 8.0 * sqrt($area_um2 / $flop_count)))}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y root
  set column [expr {($x - [$core xMin]) / $strip}]
  set height [expr {($column % 2) ? -$y : $y}]
  lappend keyed [list $column $height $flop]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

# CUT INTO PIECES
# Each chain takes one compact piece of the walk. Inside a piece the flops go
# clock by clock, so a chain changes clock only a few times.
set pieces {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set piece [lsort -index 3 [lrange $ordered $first $last]]

  # A chain ends on no synchronizer stage and on no flop that drives a port.
  for {set i [expr {[llength $piece] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $piece $i 0]
    set out_net [[$inst findITerm QN] getNet]
    if {![string match $sync_pattern [$inst getName]]
        && ($out_net eq "NULL" || [llength [$out_net getBTerms]] == 0)} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 114 "chain $chain has no flop that may end it"
  }
  set piece [concat [lreplace $piece $i $i] [list [lindex $piece $i]]]
  lappend pieces $piece
}

# BLOCK SEGMENTS
# At a level with hardened blocks, chain k first runs through chain k mod n
# of block k / n, whose summary names the clock of its last flop.
set block_names [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : ""}]
set block_chains [expr {[info exists ::env(SCAN_BLOCK_CHAINS)] ? $::env(SCAN_BLOCK_CHAINS) : 0}]
set block_ends {}
if {$block_names ne ""} {
  set summary [open $::env(SCAN_BLOCK_SUMMARY)]
  foreach line [split [read $summary] "\n"] {
    if {[llength $line] == 4} {
      lassign $line label chain length clock
      dict set block_ends $chain [list $length $clock]
    }
  }
  close $summary
}

# STITCH
# A low-transparent lockup latch on the launching clock joins every change
# of clock.
set report {}
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set piece [lindex $pieces $chain]
  set in_net [port_net $block "scan_in\[$chain\]"]
  set previous_clock ""
  set block_length 0
  set latch_location [lrange [lindex $piece 0] 1 2]

  if {$block_names ne ""} {
    set hard [$block findInst [lindex $block_names [expr {$chain / $block_chains}]]]
    set pin [expr {$chain % $block_chains}]
    set block_in [$hard findITerm "scan_in\[$pin\]"]
    if {[$block_in getNet] ne $in_net} {
      $block_in disconnect
      $block_in connect $in_net
    }
    set block_out [$hard findITerm "scan_out\[$pin\]"]
    set in_net [$block_out getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "[$hard getName]_scan_out_$pin"]
      $block_out connect $in_net
    }
    lassign [dict get $block_ends $pin] block_length clock_pin
    set clock_net [[$hard findITerm $clock_pin] getNet]
    set in_net [link_latch $block $latch_master "scan_lockup_${chain}_block" $in_net $clock_net $latch_location]
    incr latches
  }

  foreach flop $piece {
    lassign $flop inst x y root
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $root ne $previous_clock} {
      set latch_location [list $x $y]
      set in_net [link_latch $block $latch_master "scan_lockup_${chain}_$latches" $in_net $previous_net $latch_location]
      incr latches
    }
    [$inst findITerm SI] connect $in_net
    set in_net [[$inst findITerm QN] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $in_net
    }
    set previous_clock $root
    set previous_net $clock_net
  }

  set out_term [free_output_port $block "scan_out\[$chain\]"]
  $out_term connect $in_net

  set length [expr {[llength $piece] + $block_length}]
  set last_clock [[[lindex $piece end 0] findITerm CLK] getNet]
  lappend report [list chain $chain $length [clock_root $last_clock]]
  if {$length > $max_flops} {
    utl::warn FLW 115 "chain $chain holds $length flops, over $max_flops"
  }
}

# SUMMARY
set summary_path "$::env(RESULTS_DIR)/scan_chains.txt"
set handle [open $summary_path w]
foreach line $report {
  puts $handle $line
}
close $handle
utl::info FLW 116 "scan stitch: $flop_count flops in $chain_count chains, $latches lockup latches, see $summary_path"
