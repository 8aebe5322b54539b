source $::env(PROJECT_DIR)/flow/skew_tracker/port_buffers.tcl
source $::env(PROJECT_DIR)/flow/skew_tracker/cts_sites.tcl

# Extracted wires of the layout as it stands, one read for each corner.
proc read_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set figures {}
    foreach delay {max min} {
      set worst 1e9
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend figures $worst
    }
    utl::info FLW 601 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner {*}$figures]
  }
}

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_IN)
source $::env(LAYOUT_TOOL_SETTINGS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

read_extracted_wires $::env(RESULTS_DIR)/eco_before.spef
report_slack "before the ECO"

# CLOCK PADS
# The pads in front of the top's gates were set on estimated wires, which
# make the long trunk to the lanes later than extraction does. On extracted
# wires each pad takes the threshold flavour that brings the top's registers
# nearest the lanes' at both corners. Flavours share a footprint, so no wire
# moves.
proc clock_pads {gate} {
  set pads {}
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match "clock_pad*" [[$driver getInst] getName]]} {
    lappend pads [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $pads
}

unset_timing_derate
note_clock_sinks
set sites [root_gates]
set lane_gates [lane_gates $sites]
foreach entry [dict get $sites top] {
  set gate [lindex $entry 0]
  set clock [top_gate_clock $gate]
  set targets [dict create max [lane_register_target $lane_gates $clock max] \
    min [lane_register_target $lane_gates $clock min]]
  set measure [list mean_register_arrival $gate]
  set before [clock_gaps $measure $targets]
  refine_pads [clock_pads $gate] $measure $targets flavours $::env(CLOCK_PAD_PS)
  set after [clock_gaps $measure $targets]
  utl::info FLW 605 [format "%s: top registers from the lanes' %.1f ps at the slow corner and %.1f at the fast,\
    before %.1f and %.1f" $clock [expr {-[dict get $after max]}] [expr {-[dict get $after min]}] \
    [expr {-[dict get $before max]}] [expr {-[dict get $before min]}]]
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
# Each cell's master and each net's pins are noted first, so that only what
# the repair touched is placed and routed again.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

global_route -start_incremental

# SCAN ENABLE BRANCHES
# The flow builds the scan_en tree in shift on estimated wires, and the
# repair below reads the functional mode alone, where scan_en is held. A weak
# buffer of the tree with 30 or more loads read 364 ps at sign-off against the
# 320 ps limit before shift timed the tree, so every buffer of the tree with
# more than 16 loads is still made a BUFx4f of its own flavour.
set scan_branches 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend pending $output
    if {[llength [$output getITerms]] > 16 && [[$inst getMaster] getName] in [list BUFx2_ASAP7_75t_$flavour BUFx3_ASAP7_75t_$flavour]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
      incr scan_branches
    }
  }
}
utl::info FLW 606 "$scan_branches scan enable buffers made stronger"

# INPUT HOLD AGAINST THE WHOLE BLOCK
# Port delays count from the mean register arrival, which for the chip is the
# whole block's and so lies in the lanes, earlier than the top's own registers.
# For this repair only, inputs that reach the top's registers start their hold
# budget ECO_PORT_HOLD_PS before the top's reference.
set early_ports {}
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
  if {[llength $ends] == 0} {
    continue
  }
  set end_pin [get_property $ends endpoint]
  if {[get_property [get_property $end_pin instance] ref_name] eq "skew_lane"} {
    continue
  }
  set clock [get_property $ends startpoint_clock]
  if {$clock eq ""} {
    continue
  }
  set name [get_name $clock]
  if {![info exists reference($name)]} {
    set reference($name) [at_mean_arrival $name]
  }
  set_input_delay {*}$reference($name) -min [expr {-$::env(ECO_PORT_HOLD_PS)}] $port
  lappend early_ports [get_name $port]
}
utl::info FLW 607 "[llength $early_ports] inputs reach the top's registers and start their hold budget\
  $::env(ECO_PORT_HOLD_PS) ps early"

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# LEGALIZE
# Cells that the repair left as they were are locked, so only new and resized
# cells move.
set locked {}
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![$inst isFixed]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Nets whose pins changed, or that reach a new or resized cell, lose their
# wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set touched [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 602 "[llength $changed] cells new or resized, $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    utl::error FLW 603 "the router left $violations violations after the ECO"
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
read_extracted_wires $::env(RESULTS_DIR)/eco_after.spef
report_slack "after the ECO"
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1

set missing [unbuffered_ports]
if {[llength $missing]} {
  utl::error FLW 604 "[llength $missing] ports meet logic with no buffer: [lmap bterm [lrange $missing 0 4] {$bterm getName}]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
