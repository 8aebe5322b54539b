FLOW_HOME ?= /opt/orfs/flow
# Eight threads for one run, four each when make runs jobs side by side.
NUM_CORES ?= $(if $(filter -j%,$(MAKEFLAGS)),4,8)
BUTTERFLIES ?= 3

export PROJECT_DIR := $(CURDIR)
include flow/common/platform.mk
include tools/tools.mk
include scripts/checks_function.mk
include scripts/checks_timing.mk
include scripts/checks_power.mk
include scripts/checks_trace.mk

SDC_skew_lane ?= constraints/skew_lane.sdc
SDC_skew_tracker ?= constraints/skew_tracker.sdc
# The constraints source the sign-off command's timing procedures.
SDC_LIBRARY_DIRS := /opt/signoff

LANE := build/skew_lane
TOP := build/skew_tracker
LANE_RESULTS := $(LANE)/orfs/results/asap7/skew_lane/base
TOP_RESULTS := $(TOP)/orfs/results/asap7/skew_tracker/base

.PHONY: ci signoff all synth-lane synth-top floorplan-lane floorplan-top place-lane place-top \
  cts-lane cts-top route-lane route-top final-lane final-top views pictures ci ci-flow \
  clean-lane clean-top FORCE
.DEFAULT_GOAL := all
all: place-lane final-lane views place-top final-top pictures

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a date alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $$@ changed"; fi
endef

file_list = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^ *[-+]/d' $(1) 2>/dev/null)
RTL_LIST ?= rtl/files.f
RTL_FILES := $(call file_list,$(RTL_LIST))
FLOW_COMMON := flow/common/platform.mk flow/common/flow.mk tools/tools.mk

# SYNTHESIS
LANE_LIB_slow := $(LANE)/skew_lane_slow.lib
LANE_LIB_fast := $(LANE)/skew_lane_fast.lib
LANE_LIB_typical := $(LANE)/skew_lane_typical.lib
LANE_LEF := $(LANE)/skew_lane.lef

$(eval $(call content_stamp,$(LANE)/stamps/synth,$(RTL_LIST) $(RTL_FILES) $(SDC_skew_lane) tools/synth.tcl $(FLOW_COMMON),BUTTERFLIES=$(BUTTERFLIES)))
$(LANE)/synth.v: $(LANE)/stamps/synth
	$(call synthesize,skew_lane,$(LANE),$(RTL_LIST),$(SDC_skew_lane),$(SLOW_CELL_LIBS),,BUTTERFLIES=$(BUTTERFLIES),)
	@flow/common/cell_summary.sh $(LANE)/synth_cells.rpt | tee $(LANE)/synth_summary.txt

# The top sees every lane as a black box, timed by the lane's own view once
# one has been written.
TOP_BOX_LIBS = $(wildcard $(LANE_LIB_slow))
$(eval $(call content_stamp,$(TOP)/stamps/synth,$(RTL_LIST) $(RTL_FILES) $(SDC_skew_tracker) tools/synth.tcl $(FLOW_COMMON) $(TOP_BOX_LIBS),))
$(TOP)/synth.v: $(TOP)/stamps/synth
	$(call synthesize,skew_tracker,$(TOP),$(RTL_LIST),$(SDC_skew_tracker),$(SLOW_CELL_LIBS),$(SRAM_LIBS) $(TOP_BOX_LIBS),,skew_lane)
	@flow/common/cell_summary.sh $(TOP)/synth_cells.rpt | tee $(TOP)/synth_summary.txt

synth-lane: $(LANE)/synth.v
synth-top: $(TOP)/synth.v

# LAYOUT STAGES
# $(call layout_stage,LEVEL,STAGE,INPUTS,FLOW_TARGETS,RESULT,FIRST_COMMAND,LAST_COMMAND)
define layout_stage
$(eval $(call content_stamp,build/$(1)/stamps/$(2),$(3) $(FLOW_COMMON) flow/$(1)/config.mk))
build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	@echo "$(1): $(2)"
	$(6)
	$(call layout_flow,$(1)) $(4)
	cp build/$(1)/orfs/results/asap7/$(1)/base/$(5).odb $$@
	cp build/$(1)/orfs/results/asap7/$(1)/base/$(5).sdc build/$(1)/$(2).sdc
	if [ -f build/$(1)/orfs/results/asap7/$(1)/base/scan_chains.txt ]; then \
	  cp build/$(1)/orfs/results/asap7/$(1)/base/scan_chains.txt build/$(1)/; fi
	$(7)
	$(call layout_script,$(1),flow/common/write_def.tcl,build/$(1)/$(2)_def.log) \
	  LAYOUT_IN=$(CURDIR)/$$@ LAYOUT_OUT=$(CURDIR)/build/$(1)/$(2).def
endef

# The netlist goes in as the stock flow's synthesis result, so the flow
# never runs its own synthesis.
import_netlist = mkdir -p $(1) && rm -f $(1)/[1-6]_* && cp $(2) $(1)/1_2_yosys.v && cp $(3) $(1)/1_2_yosys.sdc

LANE_FLOORPLAN_INPUTS := $(LANE)/synth.v $(SDC_skew_lane) flow/common/scan_swap.tcl flow/skew_lane/pdn.tcl
$(eval $(call layout_stage,skew_lane,floorplan,$(LANE_FLOORPLAN_INPUTS),do-1_synth do-floorplan,2_floorplan,\
  $(call import_netlist,$(LANE_RESULTS),$(LANE)/synth.v,$(SDC_skew_lane))))
LANE_PLACE_INPUTS := $(LANE)/floorplan.odb flow/common/scan_stitch.tcl flow/common/pins.tcl flow/skew_lane/pins.tcl
$(eval $(call layout_stage,skew_lane,place,$(LANE_PLACE_INPUTS),do-place,3_place))

# The top's layer values are read at every stage.
TOP_LAYER_RC := flow/skew_tracker/layer_rc.tcl
TOP_FLOORPLAN_INPUTS := $(TOP)/synth.v $(SDC_skew_tracker) $(LANE_LEF) $(LANE_LIB_slow) $(LANE_LIB_fast) $(TOP_LAYER_RC) \
  flow/common/scan_swap.tcl flow/skew_tracker/floorplan_post.tcl tools/layout_settings.tcl flow/skew_tracker/macros.tcl \
  flow/skew_tracker/pdn.tcl
$(eval $(call layout_stage,skew_tracker,floorplan,$(TOP_FLOORPLAN_INPUTS),do-1_synth do-floorplan,2_floorplan,\
  $(call import_netlist,$(TOP_RESULTS),$(TOP)/synth.v,$(SDC_skew_tracker))))
TOP_PLACE_INPUTS := $(TOP)/floorplan.odb $(TOP_LAYER_RC) $(LANE)/scan_chains.txt flow/common/scan_stitch.tcl flow/common/pins.tcl flow/skew_tracker/pins.tcl \
  flow/skew_tracker/global_place_post.tcl flow/skew_tracker/port_buffers.tcl flow/skew_tracker/spare_cells.tcl \
  flow/skew_tracker/clock_generator.tcl
$(eval $(call layout_stage,skew_tracker,place,$(TOP_PLACE_INPUTS),do-place,3_place))

$(LANE)/scan_chains.txt: $(LANE)/place.odb

floorplan-lane: $(LANE)/floorplan.odb
floorplan-top: $(TOP)/floorplan.odb

# CLOCK TREE, ROUTING AND FINISH
# $(call back_end,LEVEL,FINISH_INPUTS)
define back_end
$(eval $(call layout_stage,$(1),cts,build/$(1)/place.odb flow/common/cts_pre.tcl flow/common/cts_post.tcl \
  flow/common/cts_balance.tcl flow/common/modes.tcl $(wildcard flow/$(1)/cts_*.tcl),do-cts,4_cts))
$(eval $(call layout_stage,$(1),route,build/$(1)/cts.odb flow/common/global_route_pre.tcl flow/common/modes.tcl,do-route,5_route))
$(eval $(call layout_stage,$(1),final,build/$(1)/route.odb $(2),do-finish do-gds,6_final,,\
  cd build/$(1)/orfs/results/asap7/$(1)/base && cp 6_final.gds $(CURDIR)/build/$(1)/final.gds \
  && cp 6_final.def $(CURDIR)/build/$(1)/final.def && cp 6_final.v $(CURDIR)/build/$(1)/final.v))
endef
$(eval $(call back_end,skew_lane))
$(LANE)/final.gds $(LANE)/final.def: $(LANE)/final.odb ;

# The top's flow ends at its finish stage, and the ECO stage below makes the
# final database from it.
$(eval $(call layout_stage,skew_tracker,cts,$(TOP)/place.odb $(TOP_LAYER_RC) flow/common/cts_pre.tcl flow/common/cts_post.tcl \
  flow/common/cts_balance.tcl flow/common/modes.tcl $(wildcard flow/skew_tracker/cts_*.tcl) tools/layout_settings.tcl,do-cts,4_cts))
$(eval $(call layout_stage,skew_tracker,route,$(TOP)/cts.odb $(TOP_LAYER_RC) flow/common/global_route_pre.tcl flow/common/modes.tcl \
  flow/skew_tracker/global_route_pre.tcl tools/layout_settings.tcl,do-route,5_route))
$(eval $(call layout_stage,skew_tracker,finish,$(TOP)/route.odb $(TOP_LAYER_RC),do-finish,6_final))

cts-lane: $(LANE)/cts.odb
cts-top: $(TOP)/cts.odb
route-lane: $(LANE)/route.odb
route-top: $(TOP)/route.odb
final-lane: $(LANE)/final.odb
final-top: $(TOP)/final.odb

# ECO
# One scripted round of timing repair on the extracted wires of the finished
# top, which routes again only what it changed. The result is finished once
# more as the flow variant eco, which gives the final database, GDS, netlist
# and SPEF.
TOP_ECO_RESULTS := $(TOP)/orfs/results/asap7/skew_tracker/eco
TOP_ECO_INPUTS := $(TOP)/finish.odb $(TOP_LAYER_RC) $(LANE)/final.gds flow/skew_tracker/eco.tcl flow/skew_tracker/port_buffers.tcl \
  flow/skew_tracker/final_pre.tcl flow/skew_tracker/cts_sites.tcl tools/layout_settings.tcl
$(eval $(call content_stamp,$(TOP)/stamps/final,$(TOP_ECO_INPUTS) $(FLOW_COMMON) flow/skew_tracker/config.mk))
$(TOP)/final.odb: $(TOP)/stamps/final
	@echo "skew_tracker: final (ECO)"
	rm -rf $(TOP_ECO_RESULTS) $(TOP)/orfs/reports/asap7/skew_tracker/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP)/orfs/reports/asap7/skew_tracker/eco
	$(call layout_script,skew_tracker,flow/skew_tracker/eco.tcl,$(TOP)/eco.log) FLOW_VARIANT=eco \
	  LAYOUT_IN=$(CURDIR)/$(TOP)/finish.odb
	$(call layout_flow,skew_tracker) FLOW_VARIANT=eco do-6_report do-gds
	cd $(TOP_ECO_RESULTS) && cp 6_1_fill.sdc $(CURDIR)/$(TOP)/final.sdc && cp 6_final.def $(CURDIR)/$(TOP)/final.def \
	  && cp 6_final.gds $(CURDIR)/$(TOP)/final.gds && cp 6_final.v $(CURDIR)/$(TOP)/final.v \
	  && cp 6_final.spef $(CURDIR)/$(TOP)/final.spef && cp 6_final.odb $(CURDIR)/$@

$(TOP)/final.def $(TOP)/final.gds $(TOP)/final.spef $(TOP)/final.sdc: $(TOP)/final.odb ;

.PHONY: finish-top
finish-top: $(TOP)/finish.odb

# PLACED TIMING
# $(call placed_report,LEVEL)
define placed_report
build/$(1)/place_timing.rpt: build/$(1)/place.odb flow/common/report_placed.tcl
	$(call layout_script,$(1),flow/common/report_placed.tcl,build/$(1)/place_timing.log) \
	  LAYOUT_IN=$(CURDIR)/build/$(1)/place.odb LAYOUT_SDC=$(CURDIR)/build/$(1)/place.sdc \
	  LAYOUT_OUT=$(CURDIR)/$$@
	@grep -E '^(clock|design|congestion)' $$@
endef
$(eval $(call placed_report,skew_lane))
$(eval $(call placed_report,skew_tracker))

place-lane: $(LANE)/place_timing.rpt
place-top: $(TOP)/place_timing.rpt

# LANE VIEWS
# Each corner's Liberty is written in a session of its own, from constraints
# without a driving cell, so the view carries neither the other corner's
# clock-to-output nor the clock port's driver.
$(LANE)/views.sdc: $(SDC_skew_lane)
	grep -v set_driving_cell $< > $@

# The views come from the finished lane. LANE_VIEW_STAGE=place gives the top
# an early start from the placed lane, with ideal clocks inside it.
LANE_VIEW_STAGE ?= final
LANE_VIEW_DB := $(LANE)/$(LANE_VIEW_STAGE).odb
$(LANE)/skew_lane_%.lib: $(LANE_VIEW_DB) $(LANE)/views.sdc flow/common/write_views.tcl
	$(call layout_script,skew_lane,flow/common/write_views.tcl,$(LANE)/views_$*.log) \
	  LAYOUT_IN=$(CURDIR)/$(LANE_VIEW_DB) LAYOUT_SDC=$(CURDIR)/$(LANE)/views.sdc \
	  VIEW_ROUTED=$(if $(filter final route,$(LANE_VIEW_STAGE)),1,0) \
	  VIEW_CORNER=$* LAYOUT_OUT=$(CURDIR)/$@

$(LANE_LEF): $(LANE_VIEW_DB) flow/common/write_views.tcl
	$(call layout_script,skew_lane,flow/common/write_views.tcl,$(LANE)/views_lef.log) \
	  LAYOUT_IN=$(CURDIR)/$(LANE_VIEW_DB) VIEW_CORNER=lef LAYOUT_OUT=$(CURDIR)/$@

include flow/common/equivalence.mk
include flow/common/handoff.mk

views: $(LANE_LEF) $(LANE_LIB_slow) $(LANE_LIB_fast) $(LANE_LIB_typical)

# PICTURES
# The layout tool draws none, so OpenROAD draws them from the DEF.
PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS)
build/%.png: build/%.odb flow/common/picture.tcl flow/common/picture_draw.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS) $(wildcard $(LANE_LEF))' \
	  PICTURE_DEF=build/$*.def PICTURE_OUT=$(CURDIR)/$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > build/$*_picture.log 2>&1
pictures: $(LANE)/place.png $(TOP)/place.png $(LANE)/final.png $(TOP)/final.png

# The README's picture, committed; this rule is its generator.
readme-picture: $(TOP)/final.odb flow/common/picture.tcl flow/common/picture_draw.tcl flow/common/picture_labels.tcl
	mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS) $(wildcard $(LANE_LEF))' \
	  PICTURE_DEF=$(TOP)/final.def PICTURE_OUT=$(CURDIR)/doc/pictures/skew_tracker.png \
	  PICTURE_PIXELS=800 PICTURE_ONLY=1 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/readme_picture.log 2>&1

# CI
ci-flow: place-lane views place-top final-top pictures

# Whole sign-off of both levels and our own checks, outside CI. Each step
# leaves its log and exit status in build/signoff, so every step runs even
# after another fails, and the last step reports them all. The lane runs
# before the top, whose run needs its verdict. A sign-off run and the
# gate-level power and latency runs would not fit in memory together, so the
# gate-level runs of the top run beside the lane's sign-off, and the top's
# sign-off follows them. The hand-off check reads the top's hand-off views
# and waits for its sign-off. SIGNOFF_FLAGS passes --record or --release to
# every sign-off run, never both: a release run compares its figures with a
# recorded run's. make -j3 signoff runs the independent steps side by side.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff
OWN_CHECKS := clock-report flat-timing placement-legal feed-points checks-function handoff pin-table
GATE_RUNS := idle-power loop-latency
SIGNOFF_STEPS := $(OWN_CHECKS) $(GATE_RUNS) skew_lane skew_tracker handoff-check

# $(call logged,NAME,COMMAND)
logged = mkdir -p $(SIGNOFF_OUT) && { $(2); } > $(SIGNOFF_OUT)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_OUT)/$(1).status; echo "$(1): exit $$(cat $(SIGNOFF_OUT)/$(1).status)"
# $(call logged_checks,CHECKS)
logged_checks = $(foreach check,$(1),$(call logged,$(check),$(MAKE) --no-print-directory $(check));)

# The top's synthesis takes the lane's timing view only when the view exists
# as make starts. The levels are built in two passes, so that in a clean
# build the top is synthesized with the view here, and not again inside a
# step while another step reads it.
.PHONY: signoff-build own-checks gate-runs signoff-lane signoff-top
signoff-build:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory all
own-checks: signoff-build
	@$(call logged_checks,$(OWN_CHECKS))
gate-runs: signoff-build
	@$(call logged_checks,$(GATE_RUNS))
signoff-lane: signoff-build
	@$(call logged,skew_lane,signoff run signoff/skew_lane.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/skew_lane)
signoff-top: signoff-lane gate-runs
	@$(call logged,skew_tracker,signoff run signoff/skew_tracker.toml -j 4 $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/skew_tracker)
signoff: own-checks signoff-top
	@$(call logged,handoff-check,$(MAKE) --no-print-directory handoff-check)
	@grep -h -s '^SIGNOFF ' $(foreach level,skew_lane skew_tracker,$(SIGNOFF_OUT)/$(level).log) || true
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_OUT)/$$step.status 2>/dev/null || echo missing); \
	  echo "$$step: $$status"; [ "$$status" = 0 ] || failed=1; done; exit $$failed

# Every CI step in order, past failures, ending with a count of steps.
ci:
	scripts/ci.sh

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

FORCE:
