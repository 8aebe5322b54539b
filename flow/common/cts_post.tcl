if {[info exists ::env(CLOCK_BALANCE)]} {
  source $::env(FLOW_SCRIPTS)/common/cts_balance.tcl
}

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree stands. The constraints are read again with the
# tree built, and timing is repaired on them here in place of the stage's own
# repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
