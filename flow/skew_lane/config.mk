PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/common/platform.mk
include $(PROJECT_DIR)/flow/common/flow.mk

export DESIGN_NAME = skew_lane
export DESIGN_NICKNAME = skew_lane
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/skew_lane/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/skew_lane.sdc

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIBS)
export TYPICAL_LIB_FILES = $(TYPICAL_CELL_LIBS)

# FLOORPLAN
# The lane is about three times as tall as wide, so that eight of them and
# their channels fill the south row of the block.
export CORE_UTILIZATION = 68
export CORE_ASPECT_RATIO = 3.1
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/skew_lane/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/skew_lane/pins.tcl
export SCAN_CHAINS = 4

# CLOCK TREE
# The three trees end within 15 ps of each other, so that with 20 ps between
# lane clock pins at the top every pair of exchanging flops stays well inside
# the cross-clock bound.
export CLOCK_BALANCE = clk_core clk_half clk_quarter
export CLOCK_BALANCE_PS = 15
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L
export CLOCK_PIN_CELL = BUFx8_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
