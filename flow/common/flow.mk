# SETTINGS COMMON TO BOTH LEVELS
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# REPAIR
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# Gates are never copied, so every root gate stays the single cell that the
# clock plan counts.
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route_pre.tcl
export CTS_ARGS = -max_skew 25 -no_gate_clones \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
