source $::env(FLOW_SCRIPTS)/skew_tracker/cts_sites.tcl

# ROOT TRUNK
# The root runs from the test multiplexer to the nine gate sites as our own
# balanced tree: three levels of equal halves over the lane row, then one
# buffer at each lane site for its three gates. The top's site gets a branch
# of the same depth, and the tree builder builds only the trees behind the
# top's own gates. A tree that the builder balanced against the lanes' views
# put its own delay after some lane gates and not others.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set branch_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_CELL)]
set sites [root_gates]

set root ""
foreach entry [concat {*}[dict values $sites]] {
  set net [[[lindex $entry 0] findITerm CLK] getNet]
  if {$root eq ""} {
    set root $net
  } elseif {$net ne $root} {
    utl::error FLW 411 "root gates on more than one net: [$root getName], [$net getName]"
  }
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred on x y (dbu) that drives a new net named after it. A net
# never takes its buffer's own name, which a netlist reader could confuse.
proc clock_buffer {master name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [new_clock_net ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# LOCKUP LATCH BRANCHES
# A lane gate drives its lane pin alone. The lockup latches that end a lane's
# scan segment hang on a small buffer beside the gate, so every lane pin sees
# the gate at nearly the same load.
set latch_branches 0
dict for {site entries} $sites {
  if {$site eq "top"} {
    continue
  }
  foreach entry $entries {
    lassign $entry gate lane_pin
    set net [[$gate findITerm GCLK] getNet]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $lane_pin} {
        lappend others $iterm
      }
    }
    if {[llength $others] == 0} {
      continue
    }
    lassign [inst_centre $gate] x y
    set branch [clock_buffer $branch_master "[$gate getName]_latches" $net $x $y]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $branch
    }
    incr latch_branches
  }
}

# SITES
set lane_top 0
set lane_sites {}
foreach lane [lsort -dictionary [lsearch -all -inline -glob [dict keys $sites] u_lane*]] {
  set lane_top [expr {max($lane_top, [[[$block findInst $lane] getBBox] yMax])}]
  set x 0
  foreach entry [dict get $sites $lane] {
    lassign [inst_centre [lindex $entry 0]] gate_x gate_y
    set x [expr {$x + $gate_x / 3}]
  }
  lappend lane_sites [list $lane $x $gate_y [lmap entry [dict get $sites $lane] {lindex $entry 0}]]
}
set top_x 0
set top_y 0
set top_gates [lmap entry [dict get $sites top] {lindex $entry 0}]
foreach gate $top_gates {
  lassign [inst_centre $gate] gate_x gate_y
  set top_x [expr {$top_x + $gate_x / 3}]
  set top_y [expr {$top_y + $gate_y / 3}]
}

# The trunk runs along the middle of the gap between the lane row and the
# band, and each site buffer sits in the gap's top row under its gates.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {($lane_top + [lindex $lane_sites 0 2]) / 2}]
set site_y [expr {[lindex $lane_sites 0 2] - 2 * $row_height}]

# TRUNK
foreach entry $top_gates {
  [$entry findITerm CLK] disconnect
}
foreach site $lane_sites {
  foreach gate [lindex $site 3] {
    [$gate findITerm CLK] disconnect
  }
}

# The multiplexer sits under the clock pins, far above the trunk, so a
# buffer beside it drives the wire down.
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found mux_x mux_y
  }
}
set root [clock_buffer $trunk_master clock_root $root $mux_x $mux_y]

# Each level halves the sites under a buffer at the middle of its span.
set spans [list [list 0 7]]
set inputs [list [clock_buffer $trunk_master clock_trunk_0 $root \
  [expr {([lindex $lane_sites 0 1] + [lindex $lane_sites 7 1]) / 2}] $trunk_y]]
set trunk_count 2
for {set level 1} {$level <= 3} {incr level} {
  set next_spans {}
  set next_inputs {}
  foreach span $spans input $inputs {
    lassign $span first last
    set middle [expr {($first + $last) / 2}]
    foreach part [list [list $first $middle] [list [expr {$middle + 1}] $last]] {
      lassign $part from to
      set x [expr {([lindex $lane_sites $from 1] + [lindex $lane_sites $to 1]) / 2}]
      set y [expr {$from == $to ? $site_y : $trunk_y}]
      set name [expr {$from == $to ? "clock_site_[lindex $lane_sites $from 0]" : "clock_trunk_${level}_$from"}]
      lappend next_spans $part
      lappend next_inputs [clock_buffer $trunk_master $name $input $x $y]
      incr trunk_count
    }
  }
  set spans $next_spans
  set inputs $next_inputs
}
foreach site $lane_sites net $inputs {
  foreach gate [lindex $site 3] {
    [$gate findITerm CLK] connect $net
  }
}

# The top's branch has the same three buffers as a lane's, on short wires
# beside its gates, so it comes early and its trees are padded to the lanes.
set net [clock_buffer $trunk_master clock_trunk_top_1 [$block findNet clock_trunk_0_net] $top_x $trunk_y]
set net [clock_buffer $trunk_master clock_trunk_top_2 $net $top_x $trunk_y]
set net [clock_buffer $trunk_master clock_site_top $net $top_x [expr {$top_y - 2 * $row_height}]]
foreach gate $top_gates {
  [$gate findITerm CLK] connect $net
}
incr trunk_count 3

# TREES BEHIND THE TOP'S GATES
set top_nets [lmap gate $top_gates {[[$gate findITerm GCLK] getNet] getName}]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$top_nets}"
utl::info FLW 412 "root trunk of $trunk_count buffers to 9 gate sites, $latch_branches lockup latch branches;\
  trees built behind [join $top_nets {, }]"
