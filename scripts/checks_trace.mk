# ADDED CELLS OF THE ROUTED TOP
# Counts the top's growth from synthesis by class and traces each buffer to
# its cause. TRACE_TOP names a folder that holds final.odb, final.spef and
# synth.v, and TRACE_STAGES the flow's results of the same run, so the
# release database or a new base can be read in place:
#   make trace-buffers TRACE_TOP=/path/to/skew_tracker
# The hold margin comes from the level's settings. A run made with another
# margin is traced with that one on the command line (HOLD_SLACK_MARGIN=4),
# and the count fails where it differs from the margin in the run's logs.

TRACE_TOP ?= build/skew_tracker
TRACE_STAGES ?= $(TRACE_TOP)/orfs/results/asap7/skew_tracker/base
TRACE_DB ?= $(TRACE_TOP)/final.odb
TRACE_SPEF ?= $(TRACE_TOP)/final.spef
TRACE_SYNTH ?= $(TRACE_TOP)/synth.v
TRACE_SDC ?= constraints/skew_tracker.sdc
TRACE_DEF ?= $(TRACE_TOP)/final.def
TRACE_LOGS ?= $(TRACE_TOP)/orfs/logs/asap7/skew_tracker/base
TRACE_OUT ?= $(CHECKS)/trace
TRACE_DATA = $(TRACE_OUT)/data

# Names that the repair gives its buffers, by step.
TRACE_REPAIR_NAMES := load_slew* max_length*
TRACE_HOLD_NAMES := hold*

# Kept cells that may load a repair buffer, released for its removal only.
TRACE_HELD_NAMES := port_buffer*

# Stage databases in flow order; a cell is counted at the first that holds it.
TRACE_STAGE_DBS := 2_floorplan 3_place 4_cts 5_1_grt 6_final

# Hold slack under the global route estimate against the extraction, for the
# worst endpoints under extraction.
TRACE_ESTIMATE_SAMPLE := 200

.PHONY: trace-buffers trace-data trace-estimate trace-bad-input trace-picture

TRACE_COUNT = python3 scripts/trace_buffers.py --synth $(TRACE_SYNTH) --flow-logs $(TRACE_LOGS) \
  --repair-names '$(TRACE_REPAIR_NAMES)' --hold-names '$(TRACE_HOLD_NAMES)'

trace-buffers: trace-data trace-estimate trace-bad-input
	$(TRACE_COUNT) --data $(TRACE_DATA) --out $(TRACE_OUT) \
	  --estimate $(TRACE_OUT)/estimate.rpt --database $(abspath $(TRACE_DB))

trace-data:
	@rm -rf $(TRACE_DATA)
	@mkdir -p $(TRACE_DATA)
	$(call layout_script,skew_tracker,scripts/trace_buffers.tcl,$(TRACE_OUT)/trace.log) \
	  TRACE_DB=$(abspath $(TRACE_DB)) TRACE_SPEF=$(abspath $(TRACE_SPEF)) TRACE_SDC=$(abspath $(TRACE_SDC)) \
	  TRACE_DATA=$(abspath $(TRACE_DATA)) TRACE_REPAIR_NAMES='$(TRACE_REPAIR_NAMES)' \
	  TRACE_HOLD_NAMES='$(TRACE_HOLD_NAMES)' TRACE_HELD_NAMES='$(TRACE_HELD_NAMES)'
	$(foreach corner,slow fast,\
	  $(call layout_script,skew_tracker,scripts/trace_clock_arrivals.tcl,$(TRACE_DATA)/arrivals_$(corner).log) \
	    TRACE_CORNER=$(corner) TRACE_DB=$(abspath $(TRACE_DB)) TRACE_SPEF=$(abspath $(TRACE_SPEF)) \
	    TRACE_SDC=$(abspath $(TRACE_SDC)) LAYOUT_OUT=$(abspath $(TRACE_DATA))/arrivals_$(corner).tsv;)
	$(foreach stage,$(TRACE_STAGE_DBS),\
	  $(call layout_script,skew_tracker,scripts/trace_stage_cells.tcl,$(TRACE_DATA)/stage_$(stage).log) \
	    LAYOUT_IN=$(abspath $(TRACE_STAGES)/$(stage).odb) LAYOUT_OUT=$(abspath $(TRACE_DATA))/stage_$(stage).txt;)

# The study's value files are the platform's and ours, later ones winning,
# and the clock layer is the one they set.
trace-estimate:
	@mkdir -p $(TRACE_OUT)
	@rm -f $(TRACE_OUT)/estimate.rpt
	$(call layout_script,skew_tracker,scripts/estimate_vs_extraction.tcl,$(TRACE_OUT)/estimate.log) \
	  SET_RC_TCL='$(ASAP7_DIR)/setRC.tcl $(CURDIR)/flow/skew_tracker/layer_rc.tcl' \
	  ESTIMATE_DB=$(abspath $(TRACE_DB)) ESTIMATE_SPEF=$(abspath $(TRACE_SPEF)) ESTIMATE_CLOCK_LAYER=none \
	  ESTIMATE_MODE=func ESTIMATE_SAMPLE=$(TRACE_ESTIMATE_SAMPLE) ESTIMATE_REPORT=$(abspath $(TRACE_OUT))/estimate.rpt

# BAD INPUTS
# $(call trace_must_fail,COMMAND,LOG,CASE,PATTERN) passes only where COMMAND
# fails and its log matches PATTERN.
trace_must_fail = if $(1) > $(2) 2>&1; then echo "trace-buffers: $(3) passed"; exit 1; fi; \
  grep -q '$(4)' $(2) || { echo "trace-buffers: $(3) did not fail as expected"; tail -20 $(2); exit 1; }

# The count must fail on a cell of an unknown name, on a lone cell of a spare's
# name, on a wrong expected growth, on a synthesized inverter gone in
# placement with no inverter of timing-driven placement, on a hold margin that
# is missing or differs from the run's, and on a released cell that is no port
# buffer. The layout session must fail on a kept load of a repair buffer that
# is not of the held names.
TRACE_BAD = $(TRACE_OUT)/bad_input

# First load of a slew buffer that is neither a port buffer nor another
# repair buffer.
TRACE_KEPT_LOAD = awk -F'\t' '$$7 ~ /(^| )cell,load_slew[0-9]+\/Y,out,/ { \
  count = split($$7, pins, " "); \
  for (i = 1; i <= count; i++) { \
    split(pins[i], parts, ","); \
    if (parts[1] == "cell" && parts[3] == "in" && parts[2] !~ /^(port_buffer|load_slew|max_length)/ && parts[2] !~ /[][\\]/) { \
      sub(/\/[^\/]*$$/, "", parts[2]); print parts[2]; exit } } }' $(TRACE_DATA)/nets.tsv
trace-bad-input: trace-data
	@rm -rf $(TRACE_BAD)
	@mkdir -p $(TRACE_BAD)
	@for case in unknown spare inverter margin no_margin released; do cp -r $(TRACE_DATA) $(TRACE_BAD)/$$case; done
	@printf 'stray_cell_0\tBUFx2_ASAP7_75t_R\tCORE\t1.000\t1.000\n' >> $(TRACE_BAD)/unknown/cells.tsv
	@$(call trace_must_fail,$(TRACE_COUNT) --data $(TRACE_BAD)/unknown --out $(TRACE_BAD) --count-only,\
	  $(TRACE_BAD)/unknown.log,the cell of an unknown name,unclassified.*stray_cell_0)
	@printf 'spare_999_0\tBUFx2_ASAP7_75t_R\tCORE\t1.000\t1.000\n' >> $(TRACE_BAD)/spare/cells.tsv
	@$(call trace_must_fail,$(TRACE_COUNT) --data $(TRACE_BAD)/spare --out $(TRACE_BAD) --count-only,\
	  $(TRACE_BAD)/spare.log,the lone spare,spare cluster 999 )
	@$(call trace_must_fail,$(TRACE_COUNT) --data $(TRACE_DATA) --out $(TRACE_BAD) --count-only --expect-growth 1,\
	  $(TRACE_BAD)/growth.log,the wrong expected growth,growth .* expected 1)
	@inverter=$$(awk -F'\t' '$$1 ~ /^_[0-9]+_$$/ && $$2 ~ /^INV/ { print $$1; exit }' $(TRACE_DATA)/cells.tsv); \
	  sed -i "/^$$inverter\t/d; /^rebuffer[0-9]*\tINV/d" $(TRACE_BAD)/inverter/cells.tsv; \
	  sed -i "/^$$inverter$$/d" $(TRACE_BAD)/inverter/stage_3_place.txt
	@$(call trace_must_fail,$(TRACE_COUNT) --data $(TRACE_BAD)/inverter --out $(TRACE_BAD) --count-only,\
	  $(TRACE_BAD)/inverter.log,the inverter gone in placement,inverters are gone in placement)
	@sed -i 's/^hold_margin\t.*/hold_margin\t99/' $(TRACE_BAD)/margin/floorplan.tsv
	@$(call trace_must_fail,$(TRACE_COUNT) --data $(TRACE_BAD)/margin --out $(TRACE_BAD),\
	  $(TRACE_BAD)/margin.log,the wrong hold margin,settings give 99 ps)
	@sed -i '/^hold_margin\t/d' $(TRACE_BAD)/no_margin/floorplan.tsv
	@$(call trace_must_fail,$(TRACE_COUNT) --data $(TRACE_BAD)/no_margin --out $(TRACE_BAD),\
	  $(TRACE_BAD)/no_margin.log,the missing hold margin,lacks the hold margin)
	@printf 'u_lane0\tload_slew_0\n' >> $(TRACE_BAD)/released/released.tsv
	@$(call trace_must_fail,$(TRACE_COUNT) --data $(TRACE_BAD)/released --out $(TRACE_BAD),\
	  $(TRACE_BAD)/released.log,the released lane,u_lane0 was released .* no port buffer)
	@$(call trace_must_fail,$(call layout_script,skew_tracker,scripts/trace_buffers.tcl,$(TRACE_BAD)/kept_session.log) \
	    TRACE_DB=$(abspath $(TRACE_DB)) TRACE_SPEF=$(abspath $(TRACE_SPEF)) TRACE_SDC=$(abspath $(TRACE_SDC)) \
	    TRACE_DATA=$(abspath $(TRACE_BAD))/kept TRACE_REPAIR_NAMES='$(TRACE_REPAIR_NAMES)' \
	    TRACE_HOLD_NAMES='$(TRACE_HOLD_NAMES)' TRACE_HELD_NAMES='$(TRACE_HELD_NAMES)' \
	    TRACE_EXTRA_KEPT="$$($(TRACE_KEPT_LOAD))",\
	  $(TRACE_BAD)/kept.log,the kept load of a repair buffer,repair buffers were not removed)
	@echo "trace-buffers: every bad input failed"

# PICTURE BY CLASS
# The added cells of each class over the routed top, drawn from the DEF. The
# picture must fail on a class list that names a cell the layout lacks.
TRACE_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS) $(wildcard $(LANE_LEF))' \
  PICTURE_DEF=$(TRACE_DEF) openroad -no_init -no_splash -exit scripts/trace_picture.tcl

trace-picture: trace-buffers
	PICTURE_CLASSES=$(TRACE_OUT)/cell_classes.tsv PICTURE_OUT=$(CURDIR)/$(TRACE_OUT)/top_classes.png \
	  $(TRACE_PICTURE) > $(TRACE_OUT)/picture.log 2>&1 || { tail -20 $(TRACE_OUT)/picture.log; exit 1; }
	@grep 'trace picture:' $(TRACE_OUT)/picture.log
	@cp $(TRACE_OUT)/cell_classes.tsv $(TRACE_BAD)/cell_classes.tsv
	@printf 'stray_cell_0\tBUFx2_ASAP7_75t_R\thold buffers\n' >> $(TRACE_BAD)/cell_classes.tsv
	@$(call trace_must_fail,PICTURE_CLASSES=$(TRACE_BAD)/cell_classes.tsv PICTURE_OUT=$(CURDIR)/$(TRACE_BAD)/top_classes.png \
	    $(TRACE_PICTURE),$(TRACE_BAD)/picture.log,the class list with a stray cell,stray_cell_0 of the class list is not in)
	@echo "trace-picture: $(TRACE_OUT)/top_classes.png, and the stray cell failed"
