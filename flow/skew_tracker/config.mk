PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/common/platform.mk
include $(PROJECT_DIR)/flow/common/flow.mk

export DESIGN_NAME = skew_tracker
export DESIGN_NICKNAME = skew_tracker
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# NETLIST AND CONSTRAINTS
LANE_DIR = $(PROJECT_DIR)/build/skew_lane
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/skew_tracker/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/skew_tracker.sdc

# MACROS
# The lanes' views come from the lane's own run, one Liberty file a corner.
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_DIR)/skew_lane.lef
export ADDITIONAL_GDS = $(LANE_DIR)/final.gds
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(LANE_DIR)/skew_lane_slow.lib
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(LANE_DIR)/skew_lane_fast.lib

# FLOORPLAN
# The lanes stand in one row along the south edge, above a strip of top rows
# for the sample buffers, and the band of SRAMs and top logic runs along the
# north edge. Above the lanes only M7 is free, and it runs upright, so every
# signal that runs along the row takes the gap under the band. All sizes are in um; x steps are multiples of 0.432 (eight
# sites and nine M5 tracks), so every lane copy lands on the top's tracks.
export LANE_CHANNEL = 10
export BAND_GAP = 20
export EDGE_MARGIN = 10.368
export SOUTH_STRIP = 4.32
export BAND_HEIGHT = 60
export CORE_INSET = 1.08
export MACRO_HALO = 2

LANE_SIZE := $(shell awk '/^  SIZE/ {print $$2, $$4; exit}' $(LANE_DIR)/skew_lane.lef 2>/dev/null)
LANE_PITCH := $(shell echo "$(LANE_SIZE)" | awk '{grid = 0.432; print grid * int(($$1 + $(LANE_CHANNEL)) / grid + 0.999)}')
DIE_WIDTH := $(shell echo "$(LANE_SIZE)" | awk '{print 2 * $(EDGE_MARGIN) + 7 * $(LANE_PITCH) + $$1}')
DIE_HEIGHT := $(shell echo "$(LANE_SIZE)" | awk '{rows = ($(SOUTH_STRIP) + $$2 + $(BAND_GAP) + $(BAND_HEIGHT)) / 0.27; print 0.27 * int(rows + 0.999)}')
export LANE_PITCH
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
  $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{print $$1 - $(CORE_INSET), $$2 - $(CORE_INSET)}')

export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/skew_tracker/floorplan_post.tcl
export LAYOUT_TOOL_SETTINGS = $(PROJECT_DIR)/tools/layout_settings.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/skew_tracker/macros.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL = $(PROJECT_DIR)/flow/skew_tracker/pdn.tcl

# PLACEMENT
# Global placement is not timing-driven. On the top its virtual repair left
# 3,177 buffers, mostly on nets among the top's own logic in the band and
# the gap under it, where paths had hundreds of ps of setup slack (R16).
# Without it repair_design buffers about 1,200 nets for slew and length.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/skew_tracker/clock_generator.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/skew_tracker/global_place_post.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/skew_tracker/pins.tcl
export SCAN_CHAINS = 32
export SCAN_BLOCKS = u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
export SCAN_BLOCK_CHAINS = 4
export SCAN_BLOCK_SUMMARY = $(LANE_DIR)/scan_chains.txt

# PARASITIC ESTIMATE
# Every stage reads the platform's layer values with our corrections, which
# bring the global route estimate of M2 to M5 and M7 to the extraction.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/skew_tracker/layer_rc.tcl

# REPAIR
# The hold margin covers only the estimate's error, on top of the 10 ps of
# hold uncertainty. On the routed top of release 1.1 the global route's
# estimate promised more hold than extraction by 1.2 ps or less at 95% of the
# 200 worst endpoints of the fast corner (5.8 ps at worst), so 2 ps covers
# it, and the ECO pads the few others on extracted wires.
export HOLD_SLACK_MARGIN = 2

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/skew_tracker/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/skew_tracker/cts_post.tcl
export CLOCK_TRUNK_CELL = BUFx12_ASAP7_75t_L
export CLOCK_BRANCH_CELL = BUFx4_ASAP7_75t_L
# Pads in front of root gates, slowest first, 26 down to 17 ps each at the
# slow corner. They start in the trees' own threshold flavour, and the balance
# may give some another flavour so that the fast corner meets too.
export CLOCK_PAD_CELLS = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L
export CLOCK_PAD_PS = 3

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/skew_tracker/global_route_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/skew_tracker/final_pre.tcl

# ECO
# The ECO repairs on extracted wires, which sign-off reads within 2.3 ps of
# hold (R12), so it pads hold by 3 ps.
export ECO_HOLD_MARGIN = 3

# In R11 the register port's inputs met hold at the fast corner by 30.5 ps in
# the top's own sign-off and missed by 2.4 ps in flat timing, where the port
# reference is the whole block's mean register arrival. The top's clk_half
# registers lie about 31 ps after the lanes'. The ECO pads those inputs as if
# their budget began 35 ps earlier.
export ECO_PORT_HOLD_PS = 35
