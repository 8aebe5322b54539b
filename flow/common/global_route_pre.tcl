# Repair after global routing sees both modes, as after the clock tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/common/modes.tcl
