kind = "block"
kit = "asap7"
cells = 160000                 # ceiling, twice the estimate of 80,000

# Release 1.2: release 1.1's function at 1.2 GHz in release 1.0's outline and
# pins, with the workload's power recovered. Everything but the capture mode,
# the hold margin and the power goal is as in release 1.0.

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
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_step"     # FIGURE cycles_per_step from the sustained run
max = 160

[[goal]]
figure = "steps_per_us"              # 1,000 / (core period in ns x cycles per step)
value = "1000.0 / (period_ns * bench_cycles_per_step)"
min = 7.5

# HOLD MARGIN
# The top's view of the block assumes 10 ps of hold at FF in every mode.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.010

# POWER
# Release 1.1 draws 165.5 mW in the sustained workload, 48 mW of it the
# macro estimates above. Its 21 macro clock pins toggle in every cycle, and
# a clock gate for each saves about 54 mW.
[[goal]]
figure = "power_mw"
max = 120

# OUTLINE
# Release 1.0's die of 307.098 x 205.470 um, since the abutting router's
# ports are frozen.
[[goal]]
figure = "die_area_um2"
max = 63100
