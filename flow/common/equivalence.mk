# EQUIVALENCE
# The last netlist of each level is proved equal to its RTL in functional
# mode. Scan shift is held off, and the scan outputs are left out because the
# RTL ties them low until the chains are stitched in layout.
include tools/equivalence.mk

EQUIVALENCE_CONSTANTS := scan_en=0
EQUIVALENCE_UNCOMPARED_OUTPUTS := scan_out

EQUIVALENCE_NETLIST_skew_lane ?= $(LANE)/final.v
EQUIVALENCE_NETLIST_skew_tracker ?= $(TOP)/final.v
EQUIVALENCE_DIR_skew_lane ?= $(LANE)/equivalence
EQUIVALENCE_DIR_skew_tracker ?= $(TOP)/equivalence

# The finish stage writes the netlist beside its database.
$(LANE)/final.v: $(LANE)/final.odb ;
$(TOP)/final.v: $(TOP)/final.odb ;

.PHONY: equivalence equivalence-lane equivalence-top
equivalence-lane: $(EQUIVALENCE_NETLIST_skew_lane)
	$(call prove_equal,skew_lane,$<,$(EQUIVALENCE_DIR_skew_lane),$(RTL_LIST),$(SDC_skew_lane),\
	  $(SLOW_CELL_LIBS),,BUTTERFLIES=$(BUTTERFLIES),,clk_core clk_half clk_quarter)

# The lanes and SRAMs are compared at their pins, through their timing views.
equivalence-top: $(EQUIVALENCE_NETLIST_skew_tracker) $(LANE_LIB_slow)
	$(call prove_equal,skew_tracker,$<,$(EQUIVALENCE_DIR_skew_tracker),$(RTL_LIST),$(SDC_skew_tracker),\
	  $(SLOW_CELL_LIBS),$(SRAM_LIBS) $(LANE_LIB_slow),,skew_lane,clk_core scan_clk)

equivalence: equivalence-lane equivalence-top
