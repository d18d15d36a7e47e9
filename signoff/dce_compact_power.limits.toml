# dce, compact part with exact table-way clock gates: the compact part's function, outline, pins
# and pin order, with less power

kind = "block"
kit = "asap7"

# twice the planned size, as at 900 MHz: the compact part is the same function
cells = 52000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

# seven-metal stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west, ingress: the receive parser abuts
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# east, egress: the pacer sits across a channel
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

# north: AXI4-Lite, resets and test ports, on clk_cfg
[[timing.port]]
name = ["s_axi_*", "rst_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clock pins
[[timing.port]]
name = ["clk_*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# scan shift from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# 450 M commands/s sustained: the workload run prints FIGURE throughput_meps
[[goal]]
figure = "bench_throughput_meps"
min = 450.0

# west-to-east latency without contention: every run that measures it prints FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# four 256x128 and four 256x64 macros
[[goal]]
figure = "macro_area_um2"
min = 8426.0
max = 8428.0

# the compact outline, 181.440 x 113.400 um, about 68% at the start
[[goal]]
figure = "die_area_um2"
min = 20575.0
max = 20576.0

# long axis west to east at 1.6:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# power in the workload run at 900 MHz, typical corner, with the macro figures above: at most 34.0 mW,
# 1.4 mW below the compact part's 35.41 mW
[[goal]]
figure = "power_mw"
max = 34.0
