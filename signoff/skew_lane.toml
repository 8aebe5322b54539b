include = "signoff/skew_lane.limits.toml"
design = "designs/skew_lane.json"

# The top drives the three clock ports from root gates on one root net, so the
# clocks keep a fixed phase.
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

[files]
synth = "build/skew_lane/synth.v"
def = "build/skew_lane/final.def"
gds = "build/skew_lane/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/skew_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skew_lane.sdc"]

# PORT BUDGETS
# The samples get the top's 300 ps plus 100 ps for the south strip's buffer
# and wire. A north port gets half its clock's period outside the lane, and an
# output also leaves the capturing register's setup uncertainty to the top:
# P/2 for inputs and P/2 - U for outputs.

[[timing.port]]
name = ["sample_data", "sample_valid"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rst_core_n", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.33785]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.31785]

[[timing.port]]
name = ["rst_half_n", "cfg_run", "cfg_capture", "cfg_tone_threshold"]
modes = ["func"]
input_ns = [0.0, 0.6757]

[[timing.port]]
name = ["bin_*", "state_idle"]
modes = ["func"]
output_ns = [0.0, 0.6352]

[[timing.port]]
name = ["rst_quarter_n", "cfg_kp_shift", "cfg_ki_shift", "cfg_lock_threshold", "error_*", "state_load", "state_load_value"]
modes = ["func"]
input_ns = [0.0, 1.3514]

[[timing.port]]
name = ["tone_*", "interp_*", "state_saved", "state_locked"]
modes = ["func"]
output_ns = [0.0, 1.2704]

# In shift every port meets a register of the top on scan_clk, with the same
# split of its 5 ns period.

[[timing.port]]
name = ["sample_*", "rst_*", "cfg_*", "error_*", "state_load", "state_load_value", "scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["bin_*", "tone_*", "interp_*", "state_saved", "state_locked", "state_idle", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.35]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
# The lane holds no SRAM, but the top's bench that tests it in place does.

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates of the lane sit at the top, so test_mode has no load inside it, and the port keeps the test wiring the same at both levels"

# POWER

[power]
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan segments that run on different clocks, so each segment shifts on its own edge"
