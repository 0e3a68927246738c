kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own estimate of 15,000 instances

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk_hi"
modes = ["func_hi", "func_lo"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_lo"
modes = ["func_hi", "func_lo"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "hclk"
modes = ["func_hi", "func_lo"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]  # no setup figure is specified for shift

# PORTS
[[timing.port]]
name = "dfi*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "dfi*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "ahb_*"
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# THROUGHPUT
[[goal]]
figure = "bench_throughput_gbps"
min = 563.0                    # one 32-byte burst per pseudo-channel per cycle, 16 pseudo-channels at 1.1 GHz
