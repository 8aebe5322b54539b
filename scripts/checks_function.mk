CHECKS := build/checks
CHECKS_WORK := $(CHECKS)/function
CHECK_SEED ?= 1
CELL_MODELS = $(filter-out %/dff.v %/empty.v,$(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# CHECKED DESIGN
# The top's folder, which holds its final database and scan chains, with the
# RTL, models and bench that it was built from.
CHECK_TOP ?= build/skew_tracker
CHECK_RTL_LIST ?= rtl/files.f
CHECK_MODELS ?= rtl/models.f
CHECK_BENCH ?= tb

.PHONY: checks-function four-state scan-shift slvt-share
checks-function: four-state scan-shift slvt-share

# FOUR-STATE RESET
# A run without the reset must fail, or the check could pass anything.
four-state:
	@mkdir -p $(CHECKS_WORK)
	cat $(CHECK_RTL_LIST) $(CHECK_MODELS) > $(CHECKS_WORK)/four_state.f
	echo $(CHECK_BENCH)/four_state_tb.sv >> $(CHECKS_WORK)/four_state.f
	$(call simulate,$(CHECKS_WORK)/four_state.f,four_state_tb,$(CHECK_SEED)) $(SIM_CHECK_OPTIONS) \
	  $(call sim_libraries,$(CELL_MODELS)) > $(CHECKS)/four_state.log 2>&1 \
	  || { tail -20 $(CHECKS)/four_state.log; exit 1; }
	@grep -E '^four-state:|^FOUR-STATE' $(CHECKS)/four_state.log
	if $(call simulate,$(CHECKS_WORK)/four_state.f,four_state_tb,$(CHECK_SEED)) $(SIM_CHECK_OPTIONS) \
	  $(call sim_libraries,$(CELL_MODELS)) +skip_reset > $(CHECKS)/four_state_no_reset.log 2>&1; then \
	  echo "four-state: a run without reset passed"; exit 1; fi
	@grep -m1 'FOUR-STATE FAIL' $(CHECKS)/four_state_no_reset.log

# SCAN SHIFT
# The kit's cell models are RVT only, so each routed netlist is copied with
# its LVT and SLVT cells renamed to their RVT twins, which behave the same.
LANE_NETLIST := build/skew_lane/final.v
TOP_NETLIST := $(CHECK_TOP)/final.v
LANE_CHAINS := build/skew_lane/scan_chains.txt
TOP_CHAINS := $(CHECK_TOP)/scan_chains.txt

scan-shift:
	@for file in $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_CHAINS) $(TOP_CHAINS); do \
	  test -f $$file || { echo "scan-shift: $$file is missing"; exit 1; }; done
	@mkdir -p $(CHECKS_WORK)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(LANE_NETLIST) > $(CHECKS_WORK)/skew_lane_final.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(TOP_NETLIST) > $(CHECKS_WORK)/skew_tracker_final.v
	echo $(CHECKS_WORK)/skew_lane_final.v $(CHECK_BENCH)/scan_shift_tb.sv | tr ' ' '\n' > $(CHECKS_WORK)/scan_lane.f
	{ echo $(CHECKS_WORK)/skew_tracker_final.v; cat $(CHECKS_WORK)/scan_lane.f $(CHECK_MODELS); } \
	  > $(CHECKS_WORK)/scan_top.f

	$(call simulate,$(CHECKS_WORK)/scan_lane.f,scan_shift_tb,$(CHECK_SEED)) $(SIM_CHECK_OPTIONS) \
	  $(call sim_libraries,$(CELL_MODELS)) +chains=$(LANE_CHAINS) > $(CHECKS)/scan_shift_lane.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan_shift_lane.log; exit 1; }
	@grep -E '^scan-shift:|^SCAN-SHIFT' $(CHECKS)/scan_shift_lane.log

	$(call simulate,$(CHECKS_WORK)/scan_top.f,scan_shift_tb,$(CHECK_SEED)) $(SIM_CHECK_OPTIONS) \
	  $(call sim_define,SCAN_TOP) $(call sim_libraries,$(CELL_MODELS)) +chains=$(TOP_CHAINS) \
	  > $(CHECKS)/scan_shift_top.log 2>&1 || { tail -20 $(CHECKS)/scan_shift_top.log; exit 1; }
	@grep -E '^scan-shift:|^SCAN-SHIFT' $(CHECKS)/scan_shift_top.log

# A chain list with one chain a flop too long must fail.
	awk '$$2 == 0 { $$3 = $$3 + 1 } 1' $(LANE_CHAINS) > $(CHECKS_WORK)/chains_wrong_length.txt
	if $(call simulate,$(CHECKS_WORK)/scan_lane.f,scan_shift_tb,$(CHECK_SEED)) $(SIM_CHECK_OPTIONS) \
	  $(call sim_libraries,$(CELL_MODELS)) +chains=$(CHECKS_WORK)/chains_wrong_length.txt \
	  > $(CHECKS)/scan_shift_wrong_length.log 2>&1; then \
	  echo "scan-shift: a wrong chain length passed"; exit 1; fi
	@grep -m1 '^chain 0' $(CHECKS)/scan_shift_wrong_length.log

# SLVT SHARE
# The script reads the folders skew_lane and skew_tracker under one folder,
# which links to the lane and to the checked top.
SLVT_LEVELS := $(CHECKS_WORK)/levels

slvt-share:
	@mkdir -p $(SLVT_LEVELS)
	ln -sfn $(abspath build/skew_lane) $(SLVT_LEVELS)/skew_lane
	ln -sfn $(abspath $(CHECK_TOP)) $(SLVT_LEVELS)/skew_tracker
	scripts/slvt_share.py --build $(SLVT_LEVELS) --report $(CHECKS)/slvt_share.txt
	if scripts/slvt_share.py --build $(SLVT_LEVELS) --limit 1 > $(CHECKS)/slvt_share_limit_1.txt; then \
	  echo "slvt-share: a limit of 1% passed"; exit 1; fi
