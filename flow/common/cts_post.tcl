if {[info exists ::env(CLOCK_BALANCE)]} {
  source $::env(FLOW_SCRIPTS)/common/cts_balance.tcl
}

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree stands. The constraints are read again with the
# tree built, and timing is repaired on them here in place of the stage's own
# repair.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common/modes.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
foreach scene {slow fast shift_slow shift_fast} {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1] 0]
    lappend slacks [get_property $path slack]
  }
  utl::info FLW 701 [format "%s after repair: setup %.1f ps, hold %.1f ps" $scene {*}$slacks]
}
detailed_placement
check_placement -verbose
