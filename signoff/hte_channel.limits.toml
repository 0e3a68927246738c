kind = "block"
kit = "asap7"
cells = 48000                  # twice the partition estimate of 24,000 instances

[limits]
ir_drop_pct = 1.0              # partition share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]  # no setup figure is specified for shift

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
