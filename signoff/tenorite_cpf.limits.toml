kind = "block"
kit = "asap7"
cells = 102000                 # ceiling: twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 3                # static, per rail

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.600]
output_ns = [0.0, 3.600]

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACRO POWER FOR IR DROP
[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.8

# THROUGHPUT
[[goal]]
figure = "bench_event_cycles"
max = 300

# OUTLINE
# Frozen at RTL freeze: the L's 1.5:1 bounding box of 242.244 x 161.480 um.
[[goal]]
figure = "die_area_um2"
max = 39118
