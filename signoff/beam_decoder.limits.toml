kind = "block"
kit = "asap7"
cells = 160000                 # ceiling, twice the estimate of 80,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS
[[timing.port]]
name = ["sc_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["reg_*", "scan_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# IR-DROP ASSUMPTIONS
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_step"     # FIGURE cycles_per_step from the sustained run
max = 160

# OUTLINE
# Fixed at RTL freeze: 1.5:1 with the long edge north at 62% starting
# utilization, a die of 307.098 x 205.470 um.
[[goal]]
figure = "die_area_um2"
max = 63100
