kind = "block"
kit = "asap7"
cells = 56000

[timing]

[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 0.6757
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["clk_half*"]
modes = ["func"]
period_ns = 1.3514
uncertainty_ns = [0.010, 0.0405]

[[timing.clock]]
name = ["clk_quarter*"]
modes = ["func"]
period_ns = 2.7028
uncertainty_ns = [0.010, 0.081]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["tapset_*"]
modes = ["func"]
output_ns = [0.0, 1.350]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 2.5

[[goal]]
figure = "bench_block_half_cycles"
max = 200

# Outline from the lanes at 68% starting utilization, their channels and the band (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 107500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
