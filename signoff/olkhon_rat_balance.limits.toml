# Olkhon-RAT block specification, quota rebalancing ECO: the same limits as the block.
kind = "block"
kit = "asap7"

# Synthesis gives about 40,000 cells at 256 physical registers; this is a
# ceiling at twice that.
cells = 80000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# IR drop is judged at the slow corner, like every other target.
[power]
corner = "SS"

# SRAM and sensor power for IR analysis, in mW per instance.
[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_32x46 = 1.0
thermal_sensor = 0.6

# Clocks. The first entry that matches binds, so the shift mode comes first.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets, as a share of the clock that each delay refers to.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["rob_*", "bru_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["apb_*", "therm_*", "scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Throughput and flush latency, measured by the testbench.
[[goal]]
figure = "bench_sustained_uops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_flush_latency_cycles"
max = 6

# Outline of the frozen netlist: 3:2 at 48% starting utilization, die
# 177.12 x 118.80 um.
[[goal]]
figure = "die_area_um2"
max = 21042
