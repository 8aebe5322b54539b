# FLAT TIMING CHECKS
# Both read the routed levels as they stand and never rebuild them, so run
# make final-lane final-top first.

CHECKS_DIR := build/checks
LANE_BASE := build/skew_lane/orfs/results/asap7/skew_lane/base
TOP_BASE := build/skew_tracker/orfs/results/asap7/skew_tracker/base

FLAT_NETLISTS := build/skew_lane/final.v build/skew_tracker/final.v
FLAT_TOP_SPEF := $(TOP_BASE)/6_final.spef
# One entry for each lane instance, u_lane0 first.
FLAT_LANE_SPEFS := $(foreach lane,0 1 2 3 4 5 6 7,$(LANE_BASE)/6_final.spef)
FLAT_SDC := constraints/skew_tracker.sdc

FLAT_LIBS_slow = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(FAST_CELL_LIBS) $(SRAM_LIBS)
FLAT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS)

# Two sessions run side by side, so each timer gets two threads.
FLAT_TIMER ?= sta -no_init -no_splash -threads 2 -exit

# $(call flat_session,SCRIPT,CORNER,MODE,NAME) starts one session in the
# background, and $(call flat_result,NAME) waits for it and prints its misses.
flat_session = FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_LEFS='$(FLAT_LEFS)' \
  FLAT_NETLISTS='$(FLAT_NETLISTS)' TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEFS='$(FLAT_LANE_SPEFS)' \
  FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(CHECKS_DIR)/$(4).rpt \
  $(FLAT_TIMER) $(1) > $(CHECKS_DIR)/$(4).log 2>&1 & pid_$(4)=$$!;
flat_result = wait $$pid_$(1) || status=1; \
  if [ -f $(CHECKS_DIR)/$(1).rpt ]; then grep -E 'FAIL|PASS$$|run time' $(CHECKS_DIR)/$(1).rpt | sed 's/^/$(1): /'; \
  else echo "$(1): no report"; tail -3 $(CHECKS_DIR)/$(1).log; fi;

.PHONY: clock-report flat-timing

# Every session runs, and the target fails if any of them missed a limit or
# could not finish. Old reports are removed first, so none is read as new.
clock-report:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_*.rpt
	@status=0; \
	$(call flat_session,scripts/clock_report.tcl,slow,func,clock_slow) \
	$(call flat_session,scripts/clock_report.tcl,fast,func,clock_fast) \
	$(call flat_result,clock_slow) $(call flat_result,clock_fast) \
	exit $$status

flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/flat_*.rpt
	@status=0; \
	$(foreach mode,func shift,\
	  $(call flat_session,scripts/flat_timing.tcl,slow,$(mode),flat_$(mode)_slow) \
	  $(call flat_session,scripts/flat_timing.tcl,fast,$(mode),flat_$(mode)_fast) \
	  $(call flat_result,flat_$(mode)_slow) $(call flat_result,flat_$(mode)_fast)) \
	exit $$status
