# ADDED CELLS OF THE ROUTED TOP
# Counts the top's growth from synthesis by class and traces each buffer to
# its cause. TRACE_TOP names a folder that holds final.odb, final.spef and
# synth.v, and TRACE_STAGES the flow's results of the same run, so the
# release database or a new base can be read in place:
#   make trace-buffers TRACE_TOP=/path/to/skew_tracker

TRACE_TOP ?= build/skew_tracker
TRACE_STAGES ?= $(TRACE_TOP)/orfs/results/asap7/skew_tracker/base
TRACE_DB ?= $(TRACE_TOP)/final.odb
TRACE_SPEF ?= $(TRACE_TOP)/final.spef
TRACE_SYNTH ?= $(TRACE_TOP)/synth.v
TRACE_SDC ?= constraints/skew_tracker.sdc
TRACE_OUT ?= $(CHECKS)/trace
TRACE_DATA = $(TRACE_OUT)/data

# Names that the repair gives its buffers, by step.
TRACE_REPAIR_NAMES := load_slew* max_length*
TRACE_HOLD_NAMES := hold*

# Stage databases in flow order; a cell is counted at the first that holds it.
TRACE_STAGE_DBS := 2_floorplan 3_place 4_cts 5_1_grt 6_final

# Hold slack under the global route estimate against the extraction, for the
# worst endpoints under extraction.
TRACE_ESTIMATE_SAMPLE := 200

.PHONY: trace-buffers trace-data trace-estimate trace-bad-input

trace-buffers: trace-data trace-estimate trace-bad-input
	python3 scripts/trace_buffers.py --data $(TRACE_DATA) --synth $(TRACE_SYNTH) --out $(TRACE_OUT) \
	  --repair-names '$(TRACE_REPAIR_NAMES)' --hold-names '$(TRACE_HOLD_NAMES)' \
	  --estimate $(TRACE_OUT)/estimate.rpt --database $(abspath $(TRACE_DB))

trace-data:
	@rm -rf $(TRACE_DATA)
	@mkdir -p $(TRACE_DATA)
	$(call layout_script,skew_tracker,scripts/trace_buffers.tcl,$(TRACE_OUT)/trace.log) \
	  TRACE_DB=$(abspath $(TRACE_DB)) TRACE_SPEF=$(abspath $(TRACE_SPEF)) TRACE_SDC=$(abspath $(TRACE_SDC)) \
	  TRACE_DATA=$(abspath $(TRACE_DATA)) TRACE_REPAIR_NAMES='$(TRACE_REPAIR_NAMES)' \
	  TRACE_HOLD_NAMES='$(TRACE_HOLD_NAMES)'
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
# The count must fail on a cell list with one cell of an unknown name, and on
# a wrong expected growth.
trace-bad-input: trace-data
	@mkdir -p $(TRACE_OUT)/bad_input/data
	@cp $(TRACE_DATA)/*.tsv $(TRACE_OUT)/bad_input/data/
	@printf 'stray_cell_0\tBUFx2_ASAP7_75t_R\tCORE\t1.000\t1.000\n' >> $(TRACE_OUT)/bad_input/data/cells.tsv
	@if python3 scripts/trace_buffers.py --data $(TRACE_OUT)/bad_input/data --synth $(TRACE_SYNTH) \
	    --out $(TRACE_OUT)/bad_input --count-only > $(TRACE_OUT)/bad_input/unknown.log 2>&1; then \
	  echo "trace-buffers: the cell of an unknown name passed"; exit 1; fi
	@grep -q 'unclassified.*stray_cell_0' $(TRACE_OUT)/bad_input/unknown.log \
	  || { echo "trace-buffers: the unknown cell did not fail as unclassified"; cat $(TRACE_OUT)/bad_input/unknown.log; exit 1; }
	@if python3 scripts/trace_buffers.py --data $(TRACE_DATA) --synth $(TRACE_SYNTH) \
	    --out $(TRACE_OUT)/bad_input --count-only --expect-growth 1 > $(TRACE_OUT)/bad_input/growth.log 2>&1; then \
	  echo "trace-buffers: the wrong expected growth passed"; exit 1; fi
	@grep -q 'growth .* expected 1' $(TRACE_OUT)/bad_input/growth.log \
	  || { echo "trace-buffers: the wrong growth did not fail on its total"; cat $(TRACE_OUT)/bad_input/growth.log; exit 1; }
	@echo "trace-buffers: both bad inputs failed"
