kind = "block"
kit = "asap7"
cells = 60000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_block_half_cycles"
max = 200

# Outline from 68% starting utilization of the first synthesis (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 6800
