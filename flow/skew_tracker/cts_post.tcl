# SRAM CLOCK PINS
# An SRAM clock pin loads 25 fF, as much as some 50 flops, and one hung on a
# register leaf net slowed that leaf past the clock slew limit. Each SRAM gets
# a clock buffer of its own beside its pins instead, fed one level above the
# nearest leaf buffer of the tree that grew from its gate, so no leaf carries
# it. The SRAM model asks 50 ps of hold on every input, and an SRAM fed at
# the leaf buffers' input was clocked 46 ps after the registers that write it
# (R15), which took 1,975 hold buffers. Fed a level higher, it comes about
# half as late (R16).
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
      }
    }
  }
  return [lsort -unique $leaves]
}

set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Pins of one SRAM on one gate's tree share a buffer.
set pin_groups {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  dict lappend pin_groups [list [$iterm getInst] $root] $iterm
}

dict for {key iterms} $pin_groups {
  lassign $key macro root
  lassign [[lindex $iterms 0] getAvgXY] found x y

  set nearest ""
  set nearest_distance 1e18
  foreach leaf [register_leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $driver
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 403 "[$macro getName]: no register leaf under [$root getName]"
  }

  # A leaf driven straight from the gate has no buffer input to share, and
  # the SRAM then hangs one buffer below it.
  set leaf_cell [$nearest getInst]
  set feed [$nearest getNet]
  if {[regexp {^BUF} [[$leaf_cell getMaster] getName]]} {
    set feed [[$leaf_cell findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
      set feed [[[$parent getInst] findITerm A] getNet]
    }
  }

  set name "clkbuf_[string map {. _} [$macro getName]]_[[[lindex $iterms 0] getMTerm] getName]"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 402 "[llength $::sram_clock_pins] SRAM clock pins on [dict size $pin_groups] buffers of their own"

source $::env(FLOW_SCRIPTS)/skew_tracker/cts_pads.tcl

source $::env(FLOW_SCRIPTS)/common/cts_post.tcl
