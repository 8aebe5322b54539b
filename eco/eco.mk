# TAP-SET WRITE ECO
# The signed-off top stays as it is. Its RTL and bench are copied, the
# patches below are applied to the copy, and the ECO stage carries the
# changed logic into the routed top.
ECO := build/skew_tracker_eco
ECO_SOURCES ?= $(ECO)/src
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch
ECO_RTL_LIST := $(ECO_SOURCES)/files.f
ECO_TB_FILES := $(wildcard tb/*.sv tb/*.svh)

.PHONY: eco-sources synth-eco final-eco
eco-sources: $(ECO_SOURCES)/applied

$(eval $(call content_stamp,$(ECO_SOURCES).stamp,$(RTL_LIST) rtl/models.f $(RTL_FILES) $(wildcard rtl/models/*.v) $(ECO_TB_FILES) $(ECO_PATCHES),))
$(ECO_SOURCES)/applied: $(ECO_SOURCES).stamp
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	sed -e 's|^rtl/|$(ECO_SOURCES)/rtl/|' $(RTL_LIST) > $(ECO_RTL_LIST)
	sed -e 's|^rtl/|$(ECO_SOURCES)/rtl/|' rtl/models.f > $(ECO_SOURCES)/models.f
	cp $(ECO_SOURCES).stamp $@

ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
$(ECO_RTL_LIST) $(ECO_RTL_FILES): $(ECO_SOURCES)/applied ;

# SYNTHESIS
# The patched RTL is synthesized exactly as the top was, against the same
# lane view.
$(eval $(call content_stamp,$(ECO)/stamps/synth,$(ECO_RTL_LIST) $(ECO_RTL_FILES) $(SDC_skew_tracker) tools/synth.tcl $(FLOW_COMMON) $(TOP_BOX_LIBS),))
$(ECO)/synth.v: $(ECO)/stamps/synth
	$(call synthesize,skew_tracker,$(ECO),$(ECO_RTL_LIST),$(SDC_skew_tracker),$(SLOW_CELL_LIBS),$(SRAM_LIBS) $(TOP_BOX_LIBS),,skew_lane)
	@flow/common/cell_summary.sh $(ECO)/synth_cells.rpt | tee $(ECO)/synth_summary.txt

synth-eco: $(ECO)/synth.v

# CONES
ECO_CONES := $(ECO)/cones.tcl
$(ECO_CONES): $(ECO)/synth.v eco/extract_cones.tcl eco/endpoints.tcl eco/signatures.tcl
	$(call layout_script,skew_tracker,eco/extract_cones.tcl,$(ECO)/extract_cones.log) \
	  ECO_NETLIST=$(CURDIR)/$(ECO)/synth.v ECO_CONES=$(CURDIR)/$@

# LAYOUT
# The stage edits the routed top and writes it as the fill result of the
# flow variant tapset_eco, which the flow then finishes as usual.
ECO_RESULTS := $(TOP)/orfs/results/asap7/skew_tracker/tapset_eco
ECO_REPORTS := $(TOP)/orfs/reports/asap7/skew_tracker/tapset_eco
ECO_LAYOUT_INPUTS := $(TOP)/final.odb $(ECO_CONES) eco/tapset_eco.tcl eco/signatures.tcl $(TOP_LAYER_RC) $(LANE)/final.gds \
  flow/skew_tracker/final_pre.tcl
$(eval $(call content_stamp,$(ECO)/stamps/final,$(ECO_LAYOUT_INPUTS) $(FLOW_COMMON) flow/skew_tracker/config.mk))
$(ECO)/final.odb: $(ECO)/stamps/final
	@echo "skew_tracker: tap-set write ECO"
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call layout_script,skew_tracker,eco/tapset_eco.tcl,$(ECO)/tapset_eco.log) FLOW_VARIANT=tapset_eco \
	  LAYOUT_IN=$(CURDIR)/$(TOP)/final.odb ECO_CONES=$(CURDIR)/$(ECO_CONES)
	$(call layout_flow,skew_tracker) FLOW_VARIANT=tapset_eco do-6_report do-gds
	cp $(TOP)/scan_chains.txt $(ECO)/
	cd $(ECO_RESULTS) && cp 6_1_fill.sdc $(CURDIR)/$(ECO)/final.sdc && cp 6_final.def $(CURDIR)/$(ECO)/final.def \
	  && cp 6_final.gds $(CURDIR)/$(ECO)/final.gds && cp 6_final.v $(CURDIR)/$(ECO)/final.v \
	  && cp 6_final.spef $(CURDIR)/$(ECO)/final.spef && cp 6_final.odb $(CURDIR)/$@

$(ECO)/final.def $(ECO)/final.gds $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.sdc $(ECO)/scan_chains.txt: $(ECO)/final.odb ;

final-eco: $(ECO)/final.odb

# EQUIVALENCE
# The ECO's netlist is proved equal to the patched RTL, as the top's is to
# its own.
.PHONY: equivalence-eco
equivalence-eco: $(ECO)/final.v $(LANE_LIB_slow)
	$(call prove_equal,skew_tracker,$<,$(ECO)/equivalence,$(ECO_RTL_LIST),$(SDC_skew_tracker),\
	  $(SLOW_CELL_LIBS),$(SRAM_LIBS) $(LANE_LIB_slow),,skew_lane,clk_core scan_clk)

# THE REASON FOR THE ECO
# The patched bench on the released RTL must fail its reset test, with a
# tap-set write answered SLVERR that still landed.
ECO_RELEASED := $(ECO)/released
.PHONY: eco-released-bench
eco-released-bench:
	$(MAKE) --no-print-directory eco-sources ECO_SOURCES=$(ECO_RELEASED) ECO_PATCHES=eco/bench.patch
	sed 's|`include "tb/|`include "$(ECO_RELEASED)/tb/|' $(ECO_RELEASED)/tb/skew_tracker_tb.sv > $(ECO_RELEASED)/bench.sv
	{ cat $(ECO_RELEASED)/files.f $(ECO_RELEASED)/models.f; echo $(ECO_RELEASED)/bench.sv; } > $(ECO_RELEASED)/bench.f
	-$(call simulate,$(ECO_RELEASED)/bench.f,skew_tracker_tb,1) $(SIM_CHECK_OPTIONS) \
	  $(call sim_libraries,$(CELL_MODELS)) +test=resets +seed=1 > $(ECO_RELEASED)/resets.log 2>&1
	grep -q '^BENCH FAIL' $(ECO_RELEASED)/resets.log || { echo "eco-released-bench: no bench failure"; exit 1; }
	grep -m3 'write answered SLVERR after its address was taken' $(ECO_RELEASED)/resets.log
