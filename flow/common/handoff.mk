# HAND-OFF VIEWS
# Both levels are handed off from their finished databases, in
# build/handoff/LEVEL: GDS, abstract LEF, netlists with and without supply
# pins, Liberty and SPEF at each corner, and one stand-alone SDC for each mode.
# A view is written again when the content of its database, constraints or
# script changes.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := skew_lane skew_tracker

HANDOFF_TOP ?= build/skew_tracker
HANDOFF_FROM_skew_lane := build/skew_lane
HANDOFF_FROM_skew_tracker := $(HANDOFF_TOP)

HANDOFF_LIBS_skew_lane_slow = $(SLOW_CELL_LIBS)
HANDOFF_LIBS_skew_lane_typical = $(TYPICAL_CELL_LIBS)
HANDOFF_LIBS_skew_lane_fast = $(FAST_CELL_LIBS)
HANDOFF_LIBS_skew_tracker_slow = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(LANE_LIB_slow)
HANDOFF_LIBS_skew_tracker_typical = $(TYPICAL_CELL_LIBS) $(SRAM_LIBS) $(LANE_LIB_typical)
HANDOFF_LIBS_skew_tracker_fast = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(LANE_LIB_fast)

# $(call handoff_libs,LEVEL) gives every corner's libraries to a session.
handoff_libs = HANDOFF_LIBS_SLOW='$(HANDOFF_LIBS_$(1)_slow)' \
  HANDOFF_LIBS_TYPICAL='$(HANDOFF_LIBS_$(1)_typical)' HANDOFF_LIBS_FAST='$(HANDOFF_LIBS_$(1)_fast)'

# $(call handoff_script,LEVEL,VIEW,LOG) then the session's own variables
handoff_script = $(call layout_script,$(1),flow/common/write_handoff.tcl,$(HANDOFF_WORK)/$(3).log) \
  HANDOFF_VIEW=$(2) LAYOUT_IN=$(CURDIR)/$(HANDOFF_FROM_$(1))/final.odb $(call handoff_libs,$(1))

# These words in a written SDC mean that it still leans on the sign-off's timing procedures.
HANDOFF_SIGNOFF_WORDS := signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|^source

# VIEWS OF ONE LEVEL
# The GDS is copied again whenever the stamp changes, so that a switch back
# to an older database is seen.
# $(call handoff_level,LEVEL,SDC)
define handoff_level
$(eval $(call content_stamp,$(HANDOFF_WORK)/$(1).stamp,$(HANDOFF_FROM_$(1))/final.odb $(2) \
  flow/common/write_handoff.tcl flow/common/handoff.mk))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM_$(1))/final.gds $(HANDOFF_WORK)/$(1).stamp
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: $(HANDOFF_WORK)/$(1).stamp
	@mkdir -p $$(@D)
	$(call handoff_script,$(1),netlist,$(1)_netlist) LAYOUT_OUT=$(CURDIR)/$(HANDOFF)/$(1)/$(1).v

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).stamp $(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_LIBS_$(1)_$(corner)))
	@mkdir -p $$(@D)
	$(call handoff_script,$(1),sdc,$(1)_$$*_sdc) LAYOUT_SDC=$(CURDIR)/$(2) HANDOFF_MODE=$$* \
	  LAYOUT_OUT=$(CURDIR)/$$@
	@if grep -n -E '$(HANDOFF_SIGNOFF_WORDS)' $$@; then \
	  echo "$$@ still leans on the sign-off timing procedures"; rm $$@; exit 1; fi

HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
endef
$(eval $(call handoff_level,skew_lane,$(SDC_skew_lane)))
$(eval $(call handoff_level,skew_tracker,$(SDC_skew_tracker)))

# LANE
# The lane's abstract and timing views are the ones that the top was laid
# out with.
$(HANDOFF)/skew_lane/skew_lane.lef: $(LANE_LEF)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/skew_lane/skew_lane_%.lib: $(LANE)/skew_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/skew_lane/skew_lane_%.spef: $(LANE)/skew_lane_%.lib
	@mkdir -p $(@D)
	cp $(LANE)/skew_lane_$*.spef $@

# TOP
$(HANDOFF)/skew_tracker/skew_tracker.lef: $(HANDOFF_WORK)/skew_tracker.stamp
	@mkdir -p $(@D)
	$(call handoff_script,skew_tracker,abstract,skew_tracker_lef) LAYOUT_OUT=$(CURDIR)/$@

# The top's timing views are written from its stand-alone functional SDC,
# less the driving cells, which write_timing_model would count into every arc.
$(HANDOFF_WORK)/skew_tracker_views.sdc: $(HANDOFF)/skew_tracker/skew_tracker_func.sdc
	grep -v set_driving_cell $< > $@

$(HANDOFF)/skew_tracker/skew_tracker_%.lib $(HANDOFF)/skew_tracker/skew_tracker_%.spef &: \
    $(HANDOFF_WORK)/skew_tracker.stamp $(HANDOFF_WORK)/skew_tracker_views.sdc $(LANE)/skew_lane_%.lib
	$(call handoff_script,skew_tracker,liberty,skew_tracker_$*_lib) VIEW_CORNER=$* \
	  LAYOUT_SDC=$(CURDIR)/$(HANDOFF_WORK)/skew_tracker_views.sdc \
	  LAYOUT_OUT=$(CURDIR)/$(HANDOFF)/skew_tracker/skew_tracker_$*.lib

.PHONY: handoff handoff-check handoff-check-bad-input pin-table pin-table-bad-input
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))

# READ-BACK CHECK
# Each hand-off SDC is read alone in a fresh session of the layout tool on its
# routed database and hand-off SPEF, one session a mode and corner, and must
# read cleanly. The top's file is then read by OpenROAD, the sign-off's own
# timer, on the layout and parasitics of the sign-off run in
# HANDOFF_SIGNOFF_DIR (which make signoff writes), and its worst setup and
# hold slack must come within HANDOFF_TOLERANCE_PS of that run's.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_SIGNOFF_DIR ?= build/signoff/$(notdir $(HANDOFF_TOP))
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_SIGNOFF_CORNER_slow := SS
HANDOFF_SIGNOFF_CORNER_typical := TT
HANDOFF_SIGNOFF_CORNER_fast := FF

# $(call handoff_check_session,TIMER,LEVEL,MODE,CORNER,SDC,DATABASE,SPEF,NAME)
# Arguments are stripped, so a call may break its lines between them.
handoff_check_session = CHECK_MODE=$(strip $(3)) CHECK_CORNER=$(strip $(4)) CHECK_SDC=$(strip $(5)) \
  CHECK_DB=$(strip $(6)) CHECK_SPEF=$(strip $(7)) CHECK_LIBS='$(HANDOFF_LIBS_$(strip $(2))_$(strip $(4)))' \
  CHECK_REPORT=$(HANDOFF_CHECK)/$(strip $(8)).rpt $(1) flow/common/handoff_check.tcl \
  > $(HANDOFF_CHECK)/$(strip $(8)).log 2>&1 \
  || { echo "$(strip $(8)): failed"; tail -3 $(HANDOFF_CHECK)/$(strip $(8)).log; status=1; };

HANDOFF_SIGNOFF_TIMER := openroad -no_init -no_splash -threads 4 -exit
# $(call handoff_layout_check,LEVEL,MODE,CORNER)
handoff_layout_check = $(call handoff_check_session,$(FLAT_TIMER),$(1),$(2),$(3),\
  $(HANDOFF)/$(1)/$(1)_$(2).sdc,$(HANDOFF_FROM_$(1))/final.odb,$(HANDOFF)/$(1)/$(1)_$(3).spef,$(1)_$(2)_$(3))
# The sign-off reads its own copies of the sequential libraries, in which a
# clock gate's fall arc has no condition. With the kit's files the timer
# passes no rising edge through a gate whose enable or test enable is held
# at 1, which leaves every register of shift untimed, so its session reads
# the sign-off's copies wherever the run holds one.
signoff_library = $(firstword $(wildcard $(HANDOFF_SIGNOFF_DIR)/liberty$(1)) $(1))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_LIBS_signoff_timer_$(corner) = \
  $$(foreach lib,$$(HANDOFF_LIBS_skew_tracker_$(corner)),$$(call signoff_library,$$(lib)))))

# $(call handoff_signoff_check,MODE,CORNER)
handoff_signoff_check = $(call handoff_check_session,$(HANDOFF_SIGNOFF_TIMER),signoff_timer,$(1),$(2),\
  $(HANDOFF)/skew_tracker/skew_tracker_$(1).sdc,$(HANDOFF_SIGNOFF_DIR)/layout/final.odb,\
  $(HANDOFF_SIGNOFF_DIR)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(2)).spef,signoff_timer_$(1)_$(2))

handoff_reports = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(1)_$(mode)_$(corner).rpt))

handoff-check: FLAT_THREADS := 4
handoff-check: handoff handoff-check-bad-input
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/*.rpt
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_layout_check,$(level),$(mode),$(corner))))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff_check,$(mode),$(corner)))) \
	[ $$status -eq 0 ] || exit 1; \
	cat $(call handoff_reports,skew_lane)
	tclsh flow/common/handoff_compare.tcl $(HANDOFF_TOLERANCE_PS) $(HANDOFF_SIGNOFF_DIR) \
	  $(call handoff_reports,signoff_timer) -- $(call handoff_reports,skew_tracker) | tee $(HANDOFF_CHECK)/comparison.txt

# The project's own constraint file, which sources the sign-off's timing procedures, must be refused.
handoff-check-bad-input: FLAT_THREADS := 4
handoff-check-bad-input: $(HANDOFF_FILES_skew_lane)
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; $(call handoff_check_session,$(FLAT_TIMER),skew_lane,func,slow,$(SDC_skew_lane),$(LANE)/final.odb,$(HANDOFF)/skew_lane/skew_lane_slow.spef,bad_input) \
	if [ $$status -eq 0 ]; then echo "handoff-check: the bad input passed"; exit 1; fi
	@grep -q 'does not stand alone' $(HANDOFF_CHECK)/bad_input.log \
	  || { echo "handoff-check: the bad input failed for another reason"; tail -3 $(HANDOFF_CHECK)/bad_input.log; exit 1; }
	@echo "handoff-check: bad input refused: $$(grep 'does not stand alone' $(HANDOFF_CHECK)/bad_input.log)"

# PIN TABLES
# doc/pins.rst lists every signal pin of both levels, with the clock of each
# from the hand-off SDC, and the script fails on a pin that breaks its edge's
# rule.
pin_table_level = $(1)=$(HANDOFF_FROM_$(1))/final.def:$(HANDOFF)/$(1)/$(1)_func.sdc,$(HANDOFF)/$(1)/$(1)_shift.sdc
PIN_TABLE_OUT ?= doc/pins.rst
PIN_TABLE_INPUTS := $(HANDOFF_FROM_skew_lane)/final.def $(HANDOFF_FROM_skew_tracker)/final.def \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

pin-table: pin-table-bad-input $(PIN_TABLE_INPUTS) scripts/pin_table.py
	python3 scripts/pin_table.py --out $(PIN_TABLE_OUT) \
	  $(call pin_table_level,skew_lane) $(call pin_table_level,skew_tracker)

# A copy of the top's DEF with tapset_valid[0] moved down to the south edge
# must fail the table.
PIN_TABLE_BAD_DEF := $(HANDOFF_WORK)/bad_input_pins.def
pin-table-bad-input: $(PIN_TABLE_INPUTS) scripts/pin_table.py
	@mkdir -p $(HANDOFF_WORK)
	awk '$$1 == "-" && $$2 == "tapset_valid[0]" { moving = 1 } \
	  moving && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") { $$5 = 42; moving = 0 } { print }' \
	  $(HANDOFF_TOP)/final.def > $(PIN_TABLE_BAD_DEF)
	@if python3 scripts/pin_table.py --out $(HANDOFF_WORK)/bad_input_pins.rst \
	    skew_tracker=$(PIN_TABLE_BAD_DEF):$(HANDOFF)/skew_tracker/skew_tracker_func.sdc \
	    2> $(HANDOFF_WORK)/bad_input_pins.log; then \
	  echo "pin-table: the bad input passed"; exit 1; fi
	@grep -q 'tapset_valid\[0\] is on the south edge' $(HANDOFF_WORK)/bad_input_pins.log \
	  || { echo "pin-table: the bad input failed for another reason"; cat $(HANDOFF_WORK)/bad_input_pins.log; exit 1; }
	@echo "pin-table: bad input refused: $$(head -1 $(HANDOFF_WORK)/bad_input_pins.log)"
