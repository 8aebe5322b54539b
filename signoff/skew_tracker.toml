include = "signoff/skew_tracker.limits.toml"
design = "designs/skew_tracker.json"

# The divided clocks come from clk_core through the root gates and share its
# rising edges.
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

# The lane's views, from its own flow. An early run may point this at views
# of a placed lane with -D lane_views=FOLDER.
[vars]
lane_views = "build/skew_lane"

[files]
synth = "build/skew_tracker/synth.v"
def = "build/skew_tracker/final.def"
gds = "build/skew_tracker/final.gds"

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

# Bump sites on M9 at a 50 um pitch, one on every second strap of each net:
# VDD on the straps at x = 8.68 + 50i, VSS at x = 31.08 + 50i and on the last
# strap at 456.08, inside the 470.3 um die, rows at
# y = 15 + 50j and a last row at 200, since the straps end at 206.9 um.
[power]
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
sources.VDD = [
    ["M9", 8.68, 15.0], ["M9", 8.68, 65.0], ["M9", 8.68, 115.0], ["M9", 8.68, 165.0], ["M9", 8.68, 200.0],
    ["M9", 58.68, 15.0], ["M9", 58.68, 65.0], ["M9", 58.68, 115.0], ["M9", 58.68, 165.0], ["M9", 58.68, 200.0],
    ["M9", 108.68, 15.0], ["M9", 108.68, 65.0], ["M9", 108.68, 115.0], ["M9", 108.68, 165.0], ["M9", 108.68, 200.0],
    ["M9", 158.68, 15.0], ["M9", 158.68, 65.0], ["M9", 158.68, 115.0], ["M9", 158.68, 165.0], ["M9", 158.68, 200.0],
    ["M9", 208.68, 15.0], ["M9", 208.68, 65.0], ["M9", 208.68, 115.0], ["M9", 208.68, 165.0], ["M9", 208.68, 200.0],
    ["M9", 258.68, 15.0], ["M9", 258.68, 65.0], ["M9", 258.68, 115.0], ["M9", 258.68, 165.0], ["M9", 258.68, 200.0],
    ["M9", 308.68, 15.0], ["M9", 308.68, 65.0], ["M9", 308.68, 115.0], ["M9", 308.68, 165.0], ["M9", 308.68, 200.0],
    ["M9", 358.68, 15.0], ["M9", 358.68, 65.0], ["M9", 358.68, 115.0], ["M9", 358.68, 165.0], ["M9", 358.68, 200.0],
    ["M9", 408.68, 15.0], ["M9", 408.68, 65.0], ["M9", 408.68, 115.0], ["M9", 408.68, 165.0], ["M9", 408.68, 200.0],
    ["M9", 458.68, 15.0], ["M9", 458.68, 65.0], ["M9", 458.68, 115.0], ["M9", 458.68, 165.0], ["M9", 458.68, 200.0],
]
sources.VSS = [
    ["M9", 31.08, 15.0], ["M9", 31.08, 65.0], ["M9", 31.08, 115.0], ["M9", 31.08, 165.0], ["M9", 31.08, 200.0],
    ["M9", 81.08, 15.0], ["M9", 81.08, 65.0], ["M9", 81.08, 115.0], ["M9", 81.08, 165.0], ["M9", 81.08, 200.0],
    ["M9", 131.08, 15.0], ["M9", 131.08, 65.0], ["M9", 131.08, 115.0], ["M9", 131.08, 165.0], ["M9", 131.08, 200.0],
    ["M9", 181.08, 15.0], ["M9", 181.08, 65.0], ["M9", 181.08, 115.0], ["M9", 181.08, 165.0], ["M9", 181.08, 200.0],
    ["M9", 231.08, 15.0], ["M9", 231.08, 65.0], ["M9", 231.08, 115.0], ["M9", 231.08, 165.0], ["M9", 231.08, 200.0],
    ["M9", 281.08, 15.0], ["M9", 281.08, 65.0], ["M9", 281.08, 115.0], ["M9", 281.08, 165.0], ["M9", 281.08, 200.0],
    ["M9", 331.08, 15.0], ["M9", 331.08, 65.0], ["M9", 331.08, 115.0], ["M9", 331.08, 165.0], ["M9", 331.08, 200.0],
    ["M9", 381.08, 15.0], ["M9", 381.08, 65.0], ["M9", 381.08, 115.0], ["M9", 381.08, 165.0], ["M9", 381.08, 200.0],
    ["M9", 431.08, 15.0], ["M9", 431.08, 65.0], ["M9", 431.08, 115.0], ["M9", 431.08, 165.0], ["M9", 431.08, 200.0],
    ["M9", 456.08, 15.0], ["M9", 456.08, 65.0], ["M9", 456.08, 115.0], ["M9", 456.08, 165.0], ["M9", 456.08, 200.0],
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
