source $::env(FLOW_SCRIPTS)/common/global_route_pre.tcl
source $::env(LAYOUT_TOOL_SETTINGS)
