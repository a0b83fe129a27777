kind = "block"
kit = "asap7"
cells = 160000                 # ceiling, twice the estimate of 80,000

# The 1.333 GHz grade: release 1.1's function, outline and pins, closed with
# the core clock at one eighth of the LPDDR5X-10667 rate. Everything but the
# core period and the capture mode is as at 1.2 GHz.

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift and stuck-at capture: both clocks from the tester at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS
# The spine's flops and wires are those of the 1.2 GHz part, so the outside
# delays stay in picoseconds.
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

[[timing.port]]
name = ["*"]
modes = ["capture"]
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
# The 1.2 GHz estimates of 4 mW and 2 mW, scaled to the faster clock.
[power]
macro_mw.fakeram7_256x256 = 4.45
macro_mw.fakeram7_64x256 = 2.23
macro_mw.fakeram7_128x64 = 2.23
macro_mw.fakeregfile_128x64 = 2.23

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_step"     # FIGURE cycles_per_step from the sustained run
max = 160

[[goal]]
figure = "steps_per_us"              # 1,000 / (core period in ns x cycles per step)
value = "1000.0 / (period_ns * bench_cycles_per_step)"
min = 8.33

# OUTLINE
# Release 1.0's die of 307.098 x 205.470 um, since the abutting router's
# ports are frozen.
[[goal]]
figure = "die_area_um2"
max = 63100
