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

.PHONY: checks-function four-state lane-spectrum scan-shift slvt-share
checks-function: four-state lane-spectrum scan-shift slvt-share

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

# LANE SPECTRUM
# The bench of the sign-off builds the lane with the configured number of
# butterfly units only, so this check runs one lane at every value the plan
# allows. Each bad input is one line of the schedules changed in a copy of the
# transform, and must fail.
LANE_SPECTRUM_WORK := $(CHECKS_WORK)/lane_spectrum
LANE_SPECTRUM_UNITS := 1 2 3 4
LANE_TRANSFORM := rtl/lane/lane_transform.v

# pass 4 entry 51 at four units moved onto entry 52
LANE_FAULT_LABEL := s/9'd51: schedule = {3'd4, 4'd1, 6'd14, 6'd30,/9'd52: schedule = {3'd4, 4'd1, 6'd14, 6'd30,/
# tone product of bin 59 at one unit reading d[60] for d[59]
LANE_FAULT_OPERAND := s/9'd371: schedule = {3'd7, 4'd6, 6'd5, 6'd59}/9'd371: schedule = {3'd7, 4'd6, 6'd5, 6'd60}/

# $(call lane_spectrum_run,FILE_LIST,UNITS,LOG)
lane_spectrum_run = $(call simulate,$(1),lane_spectrum_tb,$(CHECK_SEED)) $(SIM_CHECK_OPTIONS) \
  $(call sim_parameter,BUTTERFLIES=$(2)) +cases=tests/cases > $(3) 2>&1

# $(call lane_fault,NAME,UNITS,SED_VARIABLE)
define lane_fault
	mkdir -p $(LANE_SPECTRUM_WORK)/$(1)
	sed "$($(3))" $(LANE_TRANSFORM) > $(LANE_SPECTRUM_WORK)/$(1)/lane_transform.v
	test "$$(diff $(LANE_TRANSFORM) $(LANE_SPECTRUM_WORK)/$(1)/lane_transform.v | grep -c '^>')" = 1 \
	  || { echo "lane-spectrum: bad input $(1) does not apply to $(LANE_TRANSFORM)"; exit 1; }
	sed 's|^$(LANE_TRANSFORM)$$|$(LANE_SPECTRUM_WORK)/$(1)/lane_transform.v|' $(LANE_SPECTRUM_WORK)/lane.f \
	  > $(LANE_SPECTRUM_WORK)/$(1).f
	if $(call lane_spectrum_run,$(LANE_SPECTRUM_WORK)/$(1).f,$(2),$(CHECKS)/lane_spectrum_$(1).log); then \
	  echo "lane-spectrum: bad input $(1) passed"; exit 1; fi
	@grep -m1 '^lane-spectrum: FAIL' $(CHECKS)/lane_spectrum_$(1).log | sed 's/^/bad_input $(1) /'
endef

lane-spectrum:
	@mkdir -p $(LANE_SPECTRUM_WORK)
	grep '^rtl/lane/' $(CHECK_RTL_LIST) > $(LANE_SPECTRUM_WORK)/lane.f
	echo $(CHECK_BENCH)/lane_spectrum_tb.sv >> $(LANE_SPECTRUM_WORK)/lane.f
	grep -qx '$(LANE_TRANSFORM)' $(LANE_SPECTRUM_WORK)/lane.f
	$(call lane_fault,moved_label,4,LANE_FAULT_LABEL)
	$(call lane_fault,changed_operand,1,LANE_FAULT_OPERAND)
	@for units in $(LANE_SPECTRUM_UNITS); do \
	  log=$(CHECKS)/lane_spectrum_$$units.log; \
	  echo "lane-spectrum: BUTTERFLIES=$$units"; \
	  $(call lane_spectrum_run,$(LANE_SPECTRUM_WORK)/lane.f,$$units,$$log) || { tail -20 $$log; exit 1; }; \
	  grep '^lane-spectrum: PASS' $$log || { tail -20 $$log; exit 1; }; \
	done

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
