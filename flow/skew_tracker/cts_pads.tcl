source $::env(FLOW_SCRIPTS)/skew_tracker/cts_sites.tcl

# PADS
# Delay buffers of the slowest cell go in front of a clock input until what
# it clocks is within the tolerance of its slow corner target. The pads then
# take the cells that meet the targets best. Where the fast corner is still
# early, one more pad is tried, and kept only if it helps.
proc pad_clock_input {inst pin measure targets tolerance cells} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  lassign [inst_centre $inst] x y
  set location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
  set clock_pin [get_pins "[$inst getName]/$pin"]

  set pads {}
  while {[dict get [clock_gaps $measure $targets] max] > $tolerance && [llength $pads] < 16} {
    set pad [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $clock_pin \
      -location $location -buffer_name clock_pad -net_name clock_pad]
    lappend pads [sta::sta_to_db_inst $pad]
    estimate_parasitics -placement
  }
  set candidates [list apply {{cells master} {concat {*}[lmap cell $cells {flavours $cell}]}} $cells]
  set cost [refine_pads $pads $measure $targets $candidates $tolerance]

  while {[dict exists $targets min] && [dict get [clock_gaps $measure $targets] min] > $tolerance
         && [llength $pads] < 16} {
    set masters [lmap pad $pads {[$pad getMaster] getName}]
    set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $cells end] -load_pins $clock_pin \
      -location $location -buffer_name clock_pad -net_name clock_pad]]
    estimate_parasitics -placement
    set trial [refine_pads [concat $pads [list $pad]] $measure $targets $candidates $tolerance]
    if {$trial < $cost - 0.5} {
      lappend pads $pad
      set cost $trial
      continue
    }
    remove_pad $pad
    foreach old $pads master $masters {
      $old swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    break
  }
  return [llength $pads]
}

# A pad is taken out by moving its loads back onto its input net.
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# BALANCE
# Balance on nominal delays, the slow corner from late arrivals and the fast
# one from early ones. The constraints, with their derates, are read again
# before timing repair.
unset_timing_derate
estimate_parasitics -placement
note_clock_sinks
set sites [root_gates]
set tolerance $::env(CLOCK_PAD_PS)
set cells $::env(CLOCK_PAD_CELLS)
set lane_gates [lane_gates $sites]

# Lane clock pins: the early ones are padded to the latest, at the slow
# corner. The trunk is symmetric, so this mends only an odd site.
set latest [tcl::mathfunc::max {*}[lmap entry $lane_gates {arrival [lane_pin [lindex $entry 1]] max}]]
set lane_pads 0
foreach entry $lane_gates {
  lassign $entry gate lane_iterm
  incr lane_pads [pad_clock_input $gate CLK [list apply {{iterm side} {arrival [lane_pin $iterm] $side}} $lane_iterm] \
    [dict create max $latest] $tolerance $cells]
}
set pin_times [lmap entry $lane_gates {arrival [lane_pin [lindex $entry 1]] max}]
utl::info FLW 422 [format "lane clock pins %.1f to %.1f ps with %d pads" \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $lane_pads]

# The top's own registers: each gate's registers are padded to the mean
# arrival at the lanes' registers of its clock, at both corners.
foreach entry [dict get $sites top] {
  set gate [lindex $entry 0]
  set clock [top_gate_clock $gate]
  set targets [dict create max [lane_register_target $lane_gates $clock max] \
    min [lane_register_target $lane_gates $clock min]]
  set measure [list mean_register_arrival $gate]
  set pads [pad_clock_input $gate CLK $measure $targets $tolerance $cells]
  set gaps [clock_gaps $measure $targets]
  utl::info FLW 424 [format "%s: top registers %.1f ps from the lanes' at the slow corner, %.1f at the fast, %d pads" \
    $clock [expr {-[dict get $gaps max]}] [expr {-[dict get $gaps min]}] $pads]
  if {abs([dict get $gaps max]) > 2 * $tolerance} {
    utl::warn FLW 425 "$clock: the top's registers end [format %.1f [expr {-[dict get $gaps max]}]] ps from the lanes'"
  }
}

# Lockup latches: each branch is padded to the registers of its lane that
# feed it. A latch clocked at the gate opened before the lane's data came and
# let every such path borrow through it in func. A coarser tolerance serves
# here, since nothing but the latch itself is timed against it.
set latch_pads 0
set branches 0
foreach entry $lane_gates {
  lassign $entry gate lane_iterm
  set branch [[ord::get_db_block] findInst "[$gate getName]_latches"]
  if {$branch eq "NULL"} {
    continue
  }
  incr latch_pads [pad_clock_input $branch A [list mean_load_arrival $branch] \
    [dict create max [lane_register_arrival $lane_iterm max]] [expr {4 * $tolerance}] $cells]
  incr branches
}
utl::info FLW 426 "$branches lockup latch branches padded to their lanes' registers with $latch_pads pads"
