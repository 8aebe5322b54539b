# FLAT TIMING CHECKS
# Both read the routed levels as they stand and never rebuild them, so run
# make final-lane final-top first. Every input can be set on the command line,
# for a run on copies of the databases.

CHECKS_DIR := $(CHECKS)
LANE_BASE := build/skew_lane/orfs/results/asap7/skew_lane/base
TOP_BASE := build/skew_tracker/orfs/results/asap7/skew_tracker/base

FLAT_NETLISTS := build/skew_lane/final.v $(CHECK_TOP)/final.v
FLAT_TOP_SPEF := $(CHECK_TOP)/final.spef
FLAT_LANE_SPEF := $(LANE_BASE)/6_final.spef
# One entry for each lane instance, u_lane0 first.
FLAT_LANE_SPEFS = $(foreach lane,0 1 2 3 4 5 6 7,$(FLAT_LANE_SPEF))
FLAT_SDC := constraints/skew_tracker.sdc

FLAT_LIBS_slow = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(FAST_CELL_LIBS) $(SRAM_LIBS)

# Flat setup slack must reach this at the slow corner.
FLAT_SETUP_GOAL_PS ?= 10
# Two sessions run side by side, each on FLAT_THREADS threads. The timer
# itself (FLAT_TIMER) is set with the other tools in tools/tools.mk.
FLAT_THREADS := 2

# $(call flat_session,SCRIPT,CORNER,MODE,NAME[,SDC[,GOAL]]) starts one session in the
# background, and $(call flat_result,NAME) waits for it and prints its
# verdict. A session that ends without a verdict line fails.
flat_session = FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_SETUP_GOAL_PS=$(if $(6),$(6),$(FLAT_SETUP_GOAL_PS)) \
  FLAT_NETLISTS='$(FLAT_NETLISTS)' TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEFS='$(FLAT_LANE_SPEFS)' \
  FLAT_SDC=$(if $(5),$(5),$(FLAT_SDC)) FLAT_REPORT=$(CHECKS_DIR)/$(4).rpt \
  $(FLAT_TIMER) $(1) > $(CHECKS_DIR)/$(4).log 2>&1 & pid_$(4)=$$!;
flat_result = wait $$pid_$(1); result_$(1)=$$?; \
  if grep -q -E ': (PASS|FAIL),' $(CHECKS_DIR)/$(1).rpt 2>/dev/null; then \
    grep -E ': (PASS|FAIL),| FAIL |all groups' $(CHECKS_DIR)/$(1).rpt | sed 's/^/$(1): /'; \
  else echo "$(1): no verdict"; tail -3 $(CHECKS_DIR)/$(1).log; result_$(1)=1; fi;
flat_verdict = $(call flat_result,$(1)) [ $$result_$(1) -eq 0 ] || status=1;

.PHONY: clock-report flat-timing clock-report-bad-input flat-timing-bad-input

# Every session runs, and the target fails if any of them missed a limit or
# could not finish. Old reports are removed first, so none is read as new.
# Each check first runs once on a bad input, which must fail.

clock-report: clock-report-bad-input
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_*.rpt
	@status=0; \
	$(call flat_session,scripts/clock_report.tcl,slow,func,clock_slow) \
	$(call flat_session,scripts/clock_report.tcl,fast,func,clock_fast) \
	$(call flat_verdict,clock_slow) $(call flat_verdict,clock_fast) \
	exit $$status

flat-timing: flat-timing-bad-input
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/flat_*.rpt
	@status=0; \
	$(foreach mode,func shift,\
	  $(call flat_session,scripts/flat_timing.tcl,slow,$(mode),flat_$(mode)_slow) \
	  $(call flat_session,scripts/flat_timing.tcl,fast,$(mode),flat_$(mode)_fast) \
	  $(call flat_verdict,flat_$(mode)_slow) $(call flat_verdict,flat_$(mode)_fast)) \
	exit $$status

# BAD INPUTS
# The clock report's bad input drops the propagated source latency of
# clk_quarter, as a flat run would that lost a generated clock's path through
# its gates. Its pairs with clk_quarter must then fail.
CLOCK_BAD_SDC = $(CHECKS_DIR)/bad_input_clock.sdc

clock-report-bad-input:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/bad_input_clock.rpt
	{ cat $(FLAT_SDC); echo 'set_clock_latency -source 0 [get_clocks clk_quarter]'; } > $(CLOCK_BAD_SDC)
	@$(call flat_session,scripts/clock_report.tcl,slow,func,bad_input_clock,$(CLOCK_BAD_SDC)) \
	$(call flat_result,bad_input_clock) \
	if [ $$result_bad_input_clock -eq 0 ]; then echo "clock-report: the bad input passed"; exit 1; fi; \
	grep -s -q -E '^pairs clk_core to clk_quarter .* FAIL ' $(CHECKS_DIR)/bad_input_clock.rpt \
	  || { echo "clock-report: the bad input did not fail on its clk_quarter pairs"; exit 1; }

# The flat timing's bad input leaves the tap-set outputs without their output
# delay, so their endpoints are unconstrained and not explained. A second
# run asks for 1 ns of setup slack, which must fail on the goal.
FLAT_BAD_SDC = $(CHECKS_DIR)/bad_input_flat.sdc

flat-timing-bad-input:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/bad_input_flat.rpt
	grep -v 'tapset_ports$$' $(FLAT_SDC) > $(FLAT_BAD_SDC)
	@$(call flat_session,scripts/flat_timing.tcl,slow,func,bad_input_flat,$(FLAT_BAD_SDC)) \
	$(call flat_result,bad_input_flat) \
	if [ $$result_bad_input_flat -eq 0 ]; then echo "flat-timing: the bad input passed"; exit 1; fi; \
	grep -s -q 'tapset_.*NOT EXPLAINED' $(CHECKS_DIR)/bad_input_flat.rpt \
	  || { echo "flat-timing: the bad input did not fail on its unconstrained outputs"; exit 1; }
	@$(call flat_session,scripts/flat_timing.tcl,slow,func,bad_input_goal,$(FLAT_SDC),1000) \
	$(call flat_result,bad_input_goal) \
	if [ $$result_bad_input_goal -eq 0 ]; then echo "flat-timing: a setup goal of 1 ns passed"; exit 1; fi; \
	grep -s -q '^setup    below the goal of 1000.0 ps' $(CHECKS_DIR)/bad_input_goal.rpt \
	  || { echo "flat-timing: a setup goal of 1 ns did not fail on the goal"; exit 1; }

# PLACEMENT LEGALITY
# The layout tool's own check_placement on each level's final database. It
# stands in for the sign-off's placement check, which stops on the top's
# fence over the gap in its rows. The bad input moves one lane cell onto its
# neighbour and must fail on the overlap.
PLACEMENT_LEVELS := skew_lane skew_tracker
PLACEMENT_DB_skew_lane := build/skew_lane/final.odb
PLACEMENT_DB_skew_tracker := $(CHECK_TOP)/final.odb

.PHONY: placement-legal placement-legal-bad-input

placement-legal: placement-legal-bad-input
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/placement_skew_*.rpt
	@status=0; \
	$(foreach level,$(PLACEMENT_LEVELS),\
	  $(call layout_script,$(level),scripts/placement_legal.tcl,$(CHECKS_DIR)/placement_$(level).log) \
	    LAYOUT_IN=$(CURDIR)/$(PLACEMENT_DB_$(level)) LAYOUT_OUT=$(CURDIR)/$(CHECKS_DIR)/placement_$(level).rpt \
	    > /dev/null || status=1; \
	  grep -s -E '^placement .*: (PASS|FAIL),' $(CHECKS_DIR)/placement_$(level).rpt \
	    || { echo "placement $(level): no verdict"; status=1; };) \
	exit $$status

placement-legal-bad-input:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/placement_bad_input.rpt
	@if $(call layout_script,skew_lane,scripts/placement_legal.tcl,$(CHECKS_DIR)/placement_bad_input.log) \
	    LAYOUT_IN=$(CURDIR)/build/skew_lane/final.odb LAYOUT_OUT=$(CURDIR)/$(CHECKS_DIR)/placement_bad_input.rpt \
	    PLACEMENT_BAD_INPUT=1 > /dev/null 2>&1; then \
	  echo "placement-legal: the bad input passed"; exit 1; fi; \
	grep -s -q -E '^placement .*: FAIL, .*overlap' $(CHECKS_DIR)/placement_bad_input.rpt \
	  || { echo "placement-legal: the bad input did not fail on its overlap"; exit 1; }; \
	echo "placement-legal: the bad input failed on its overlap"
