# Tajumulco-CHEST, the specification's sign-off limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 cells
cells = 160000

# static drop: 3% of the supply at 1.25 times full-load power, so 2.4% at
# the workload's power, since static drop scales with current
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.475 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

# APB clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# RE input stream, both directions
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# estimate output stream, both directions
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# covariance output stream, both directions
[[timing.port]]
name = "cov_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other port, clocks included, and every port in shift
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: LANES/4 REs a cycle, at most one a cycle at the ports
[[goal]]
figure = "est_rate_vs_target"
value = "bench_est_per_kcycle / min(250 * bench_lanes, 1000)"
min = 1.0

# last RE of a carrier symbol in to its first estimate out, output ready
[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline at RTL freeze: core 276.21 x 184.14 um at 63% starting
# utilization (cells and macros over the core), die 280.53 x 188.46 um
[[goal]]
figure = "die_area_um2"
max = 52869

# outline 3:2, within 1% (the core margin keeps the die just under 1.5)
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515
