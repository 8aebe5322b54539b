include = "signoff/skew_tracker.limits.toml"
name = "skew_tracker-eco"
design = "designs/skew_tracker_eco.json"

# The divided clocks come from clk_core through the root gates and share its
# rising edges.
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

# The lane's views, from its own flow. An early run may point this at views
# of a placed lane with -D lane_views=FOLDER.
[vars]
lane_views = "build/skew_lane"

[files]
synth = "build/skew_tracker_eco/synth.v"
def = "build/skew_tracker_eco/final.def"
gds = "build/skew_tracker_eco/final.gds"

# FROZEN LAYOUT
# The ECO starts from the signed-off routed top. Its ports, pins, outline,
# placement and clock tree stay as they were. The netlist changes only in the
# patched cones.
[frozen]
start = "build/skew_tracker/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Old cone cells that the patch leaves without a load, removed by the ECO
# stage: the response_error cone (_44013_ to _44017_ and three of its
# buffers), fw_ack of each tap-set unit (the four NOR2), and the SRAM enable
# and write enable of each unit (the AND2 and OR2 pairs). No other cell moved.
except = [
    "_44013_", "_44014_", "_44015_", "_44016_", "_44017_", "hold18321", "load_slew15068", "rebuffer6745",
    "_44033_", "_44034_", "_44035_", "_44036_",
    "_28399_", "_28401_", "_28488_", "_28490_", "_28513_", "_28515_", "_28538_", "_28540_",
]
reason = "the patch changes the next state of response_error, fw_ack and the tap-set SRAM enables, and these cells of the old cones drive nothing after it"

# The patched cones hold 97 cells in the patched RTL's netlist and the same
# endpoints' cones 91 in the frozen one, with 167 and 157 nets. The stage adds
# only the new cones' cells and removes only old cells left without a load,
# so these bounds follow from the two synthesized netlists.
[[goal]]
figure = "cells_added"
max = 97

[[goal]]
figure = "cells_removed"
max = 91

[[goal]]
figure = "nets_rerouted"
max = 324

# MODES

[[mode]]
name = "func"
sdc = ["constraints/skew_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skew_tracker.sdc"]

# PORT BUDGETS
# The specification's budgets are locked. In func divider_phase takes 300 ps
# against clk_core, and the chain ends, which nothing outside samples there,
# take 100 ps. In shift the tester has half of scan_clk on each side of a pin.

[[timing.port]]
name = ["divider_phase"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["sample_*", "s_axi_*", "scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["tapset_*", "s_axi_*", "scan_out", "divider_phase"]
modes = ["shift"]
output_ns = [0.0, 2.35]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "skew_lane"
lef = "$lane_views/skew_lane.lef"
gds = "build/skew_lane/final.gds"
lib = { slow = "$lane_views/skew_lane_slow.lib", typical = "$lane_views/skew_lane_typical.lib", fast = "$lane_views/skew_lane_fast.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# RESETS

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each taken through a two-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "the tester holds both resets high through shift, and the synchronizer stages are ordinary chain registers on scan_clk"

# POWER

# Bump sites on M9 on every fourth strap of each net, 24 um apart, VDD at
# x = 5.08 + 24i and VSS at x = 14.08 + 24i, in rows at y = 12.5 + 25j. The M9
# straps are 2 um wide at a 6 um pitch (VSS at 2.08 + 6k, VDD at 5.08 + 6k);
# make feed-points checks every point against the routed grid.
[power]
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
sources.VDD = [
    ["M9", 5.08, 12.5], ["M9", 5.08, 37.5], ["M9", 5.08, 62.5], ["M9", 5.08, 87.5], ["M9", 5.08, 112.5], ["M9", 5.08, 137.5], ["M9", 5.08, 162.5], ["M9", 5.08, 187.5], ["M9", 5.08, 212.5],
    ["M9", 29.08, 12.5], ["M9", 29.08, 37.5], ["M9", 29.08, 62.5], ["M9", 29.08, 87.5], ["M9", 29.08, 112.5], ["M9", 29.08, 137.5], ["M9", 29.08, 162.5], ["M9", 29.08, 187.5], ["M9", 29.08, 212.5],
    ["M9", 53.08, 12.5], ["M9", 53.08, 37.5], ["M9", 53.08, 62.5], ["M9", 53.08, 87.5], ["M9", 53.08, 112.5], ["M9", 53.08, 137.5], ["M9", 53.08, 162.5], ["M9", 53.08, 187.5], ["M9", 53.08, 212.5],
    ["M9", 77.08, 12.5], ["M9", 77.08, 37.5], ["M9", 77.08, 62.5], ["M9", 77.08, 87.5], ["M9", 77.08, 112.5], ["M9", 77.08, 137.5], ["M9", 77.08, 162.5], ["M9", 77.08, 187.5], ["M9", 77.08, 212.5],
    ["M9", 101.08, 12.5], ["M9", 101.08, 37.5], ["M9", 101.08, 62.5], ["M9", 101.08, 87.5], ["M9", 101.08, 112.5], ["M9", 101.08, 137.5], ["M9", 101.08, 162.5], ["M9", 101.08, 187.5], ["M9", 101.08, 212.5],
    ["M9", 125.08, 12.5], ["M9", 125.08, 37.5], ["M9", 125.08, 62.5], ["M9", 125.08, 87.5], ["M9", 125.08, 112.5], ["M9", 125.08, 137.5], ["M9", 125.08, 162.5], ["M9", 125.08, 187.5], ["M9", 125.08, 212.5],
    ["M9", 149.08, 12.5], ["M9", 149.08, 37.5], ["M9", 149.08, 62.5], ["M9", 149.08, 87.5], ["M9", 149.08, 112.5], ["M9", 149.08, 137.5], ["M9", 149.08, 162.5], ["M9", 149.08, 187.5], ["M9", 149.08, 212.5],
    ["M9", 173.08, 12.5], ["M9", 173.08, 37.5], ["M9", 173.08, 62.5], ["M9", 173.08, 87.5], ["M9", 173.08, 112.5], ["M9", 173.08, 137.5], ["M9", 173.08, 162.5], ["M9", 173.08, 187.5], ["M9", 173.08, 212.5],
    ["M9", 197.08, 12.5], ["M9", 197.08, 37.5], ["M9", 197.08, 62.5], ["M9", 197.08, 87.5], ["M9", 197.08, 112.5], ["M9", 197.08, 137.5], ["M9", 197.08, 162.5], ["M9", 197.08, 187.5], ["M9", 197.08, 212.5],
    ["M9", 221.08, 12.5], ["M9", 221.08, 37.5], ["M9", 221.08, 62.5], ["M9", 221.08, 87.5], ["M9", 221.08, 112.5], ["M9", 221.08, 137.5], ["M9", 221.08, 162.5], ["M9", 221.08, 187.5], ["M9", 221.08, 212.5],
    ["M9", 245.08, 12.5], ["M9", 245.08, 37.5], ["M9", 245.08, 62.5], ["M9", 245.08, 87.5], ["M9", 245.08, 112.5], ["M9", 245.08, 137.5], ["M9", 245.08, 162.5], ["M9", 245.08, 187.5], ["M9", 245.08, 212.5],
    ["M9", 269.08, 12.5], ["M9", 269.08, 37.5], ["M9", 269.08, 62.5], ["M9", 269.08, 87.5], ["M9", 269.08, 112.5], ["M9", 269.08, 137.5], ["M9", 269.08, 162.5], ["M9", 269.08, 187.5], ["M9", 269.08, 212.5],
    ["M9", 293.08, 12.5], ["M9", 293.08, 37.5], ["M9", 293.08, 62.5], ["M9", 293.08, 87.5], ["M9", 293.08, 112.5], ["M9", 293.08, 137.5], ["M9", 293.08, 162.5], ["M9", 293.08, 187.5], ["M9", 293.08, 212.5],
    ["M9", 317.08, 12.5], ["M9", 317.08, 37.5], ["M9", 317.08, 62.5], ["M9", 317.08, 87.5], ["M9", 317.08, 112.5], ["M9", 317.08, 137.5], ["M9", 317.08, 162.5], ["M9", 317.08, 187.5], ["M9", 317.08, 212.5],
    ["M9", 341.08, 12.5], ["M9", 341.08, 37.5], ["M9", 341.08, 62.5], ["M9", 341.08, 87.5], ["M9", 341.08, 112.5], ["M9", 341.08, 137.5], ["M9", 341.08, 162.5], ["M9", 341.08, 187.5], ["M9", 341.08, 212.5],
    ["M9", 365.08, 12.5], ["M9", 365.08, 37.5], ["M9", 365.08, 62.5], ["M9", 365.08, 87.5], ["M9", 365.08, 112.5], ["M9", 365.08, 137.5], ["M9", 365.08, 162.5], ["M9", 365.08, 187.5], ["M9", 365.08, 212.5],
    ["M9", 389.08, 12.5], ["M9", 389.08, 37.5], ["M9", 389.08, 62.5], ["M9", 389.08, 87.5], ["M9", 389.08, 112.5], ["M9", 389.08, 137.5], ["M9", 389.08, 162.5], ["M9", 389.08, 187.5], ["M9", 389.08, 212.5],
    ["M9", 413.08, 12.5], ["M9", 413.08, 37.5], ["M9", 413.08, 62.5], ["M9", 413.08, 87.5], ["M9", 413.08, 112.5], ["M9", 413.08, 137.5], ["M9", 413.08, 162.5], ["M9", 413.08, 187.5], ["M9", 413.08, 212.5],
    ["M9", 437.08, 12.5], ["M9", 437.08, 37.5], ["M9", 437.08, 62.5], ["M9", 437.08, 87.5], ["M9", 437.08, 112.5], ["M9", 437.08, 137.5], ["M9", 437.08, 162.5], ["M9", 437.08, 187.5], ["M9", 437.08, 212.5],
    ["M9", 461.08, 12.5], ["M9", 461.08, 37.5], ["M9", 461.08, 62.5], ["M9", 461.08, 87.5], ["M9", 461.08, 112.5], ["M9", 461.08, 137.5], ["M9", 461.08, 162.5], ["M9", 461.08, 187.5], ["M9", 461.08, 212.5],
]
sources.VSS = [
    ["M9", 14.08, 12.5], ["M9", 14.08, 37.5], ["M9", 14.08, 62.5], ["M9", 14.08, 87.5], ["M9", 14.08, 112.5], ["M9", 14.08, 137.5], ["M9", 14.08, 162.5], ["M9", 14.08, 187.5], ["M9", 14.08, 212.5],
    ["M9", 38.08, 12.5], ["M9", 38.08, 37.5], ["M9", 38.08, 62.5], ["M9", 38.08, 87.5], ["M9", 38.08, 112.5], ["M9", 38.08, 137.5], ["M9", 38.08, 162.5], ["M9", 38.08, 187.5], ["M9", 38.08, 212.5],
    ["M9", 62.08, 12.5], ["M9", 62.08, 37.5], ["M9", 62.08, 62.5], ["M9", 62.08, 87.5], ["M9", 62.08, 112.5], ["M9", 62.08, 137.5], ["M9", 62.08, 162.5], ["M9", 62.08, 187.5], ["M9", 62.08, 212.5],
    ["M9", 86.08, 12.5], ["M9", 86.08, 37.5], ["M9", 86.08, 62.5], ["M9", 86.08, 87.5], ["M9", 86.08, 112.5], ["M9", 86.08, 137.5], ["M9", 86.08, 162.5], ["M9", 86.08, 187.5], ["M9", 86.08, 212.5],
    ["M9", 110.08, 12.5], ["M9", 110.08, 37.5], ["M9", 110.08, 62.5], ["M9", 110.08, 87.5], ["M9", 110.08, 112.5], ["M9", 110.08, 137.5], ["M9", 110.08, 162.5], ["M9", 110.08, 187.5], ["M9", 110.08, 212.5],
    ["M9", 134.08, 12.5], ["M9", 134.08, 37.5], ["M9", 134.08, 62.5], ["M9", 134.08, 87.5], ["M9", 134.08, 112.5], ["M9", 134.08, 137.5], ["M9", 134.08, 162.5], ["M9", 134.08, 187.5], ["M9", 134.08, 212.5],
    ["M9", 158.08, 12.5], ["M9", 158.08, 37.5], ["M9", 158.08, 62.5], ["M9", 158.08, 87.5], ["M9", 158.08, 112.5], ["M9", 158.08, 137.5], ["M9", 158.08, 162.5], ["M9", 158.08, 187.5], ["M9", 158.08, 212.5],
    ["M9", 182.08, 12.5], ["M9", 182.08, 37.5], ["M9", 182.08, 62.5], ["M9", 182.08, 87.5], ["M9", 182.08, 112.5], ["M9", 182.08, 137.5], ["M9", 182.08, 162.5], ["M9", 182.08, 187.5], ["M9", 182.08, 212.5],
    ["M9", 206.08, 12.5], ["M9", 206.08, 37.5], ["M9", 206.08, 62.5], ["M9", 206.08, 87.5], ["M9", 206.08, 112.5], ["M9", 206.08, 137.5], ["M9", 206.08, 162.5], ["M9", 206.08, 187.5], ["M9", 206.08, 212.5],
    ["M9", 230.08, 12.5], ["M9", 230.08, 37.5], ["M9", 230.08, 62.5], ["M9", 230.08, 87.5], ["M9", 230.08, 112.5], ["M9", 230.08, 137.5], ["M9", 230.08, 162.5], ["M9", 230.08, 187.5], ["M9", 230.08, 212.5],
    ["M9", 254.08, 12.5], ["M9", 254.08, 37.5], ["M9", 254.08, 62.5], ["M9", 254.08, 87.5], ["M9", 254.08, 112.5], ["M9", 254.08, 137.5], ["M9", 254.08, 162.5], ["M9", 254.08, 187.5], ["M9", 254.08, 212.5],
    ["M9", 278.08, 12.5], ["M9", 278.08, 37.5], ["M9", 278.08, 62.5], ["M9", 278.08, 87.5], ["M9", 278.08, 112.5], ["M9", 278.08, 137.5], ["M9", 278.08, 162.5], ["M9", 278.08, 187.5], ["M9", 278.08, 212.5],
    ["M9", 302.08, 12.5], ["M9", 302.08, 37.5], ["M9", 302.08, 62.5], ["M9", 302.08, 87.5], ["M9", 302.08, 112.5], ["M9", 302.08, 137.5], ["M9", 302.08, 162.5], ["M9", 302.08, 187.5], ["M9", 302.08, 212.5],
    ["M9", 326.08, 12.5], ["M9", 326.08, 37.5], ["M9", 326.08, 62.5], ["M9", 326.08, 87.5], ["M9", 326.08, 112.5], ["M9", 326.08, 137.5], ["M9", 326.08, 162.5], ["M9", 326.08, 187.5], ["M9", 326.08, 212.5],
    ["M9", 350.08, 12.5], ["M9", 350.08, 37.5], ["M9", 350.08, 62.5], ["M9", 350.08, 87.5], ["M9", 350.08, 112.5], ["M9", 350.08, 137.5], ["M9", 350.08, 162.5], ["M9", 350.08, 187.5], ["M9", 350.08, 212.5],
    ["M9", 374.08, 12.5], ["M9", 374.08, 37.5], ["M9", 374.08, 62.5], ["M9", 374.08, 87.5], ["M9", 374.08, 112.5], ["M9", 374.08, 137.5], ["M9", 374.08, 162.5], ["M9", 374.08, 187.5], ["M9", 374.08, 212.5],
    ["M9", 398.08, 12.5], ["M9", 398.08, 37.5], ["M9", 398.08, 62.5], ["M9", 398.08, 87.5], ["M9", 398.08, 112.5], ["M9", 398.08, 137.5], ["M9", 398.08, 162.5], ["M9", 398.08, 187.5], ["M9", 398.08, 212.5],
    ["M9", 422.08, 12.5], ["M9", 422.08, 37.5], ["M9", 422.08, 62.5], ["M9", 422.08, 87.5], ["M9", 422.08, 112.5], ["M9", 422.08, 137.5], ["M9", 422.08, 162.5], ["M9", 422.08, 187.5], ["M9", 422.08, 212.5],
    ["M9", 446.08, 12.5], ["M9", 446.08, 37.5], ["M9", 446.08, 62.5], ["M9", 446.08, 87.5], ["M9", 446.08, 112.5], ["M9", 446.08, 137.5], ["M9", 446.08, 162.5], ["M9", 446.08, 187.5], ["M9", 446.08, 212.5],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan segments that run on different clocks, so each segment shifts on its own edge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan flops' SI pins, which scan_en = 0 holds off in func; its setup is timed in shift alone"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are ignored as the interface description states"
