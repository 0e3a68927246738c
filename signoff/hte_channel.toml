include = "signoff/hte_channel.limits.toml"
design = "designs/hte_channel.json"

[files]
synth = "build/hte_channel/synth/hte_channel.v"
def = "build/hte_channel/final/hte_channel.def"
gds = "build/hte_channel/final/hte_channel.gds"

# MODES
[[mode]]
name = "func_hi"
sdc = ["constraints/hte_channel/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/hte_channel/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hte_channel/scan_shift.sdc"]

# The PLL clocks keep running in scan_shift, where they reach only the mux's leg synchronizers.
[[timing.clock]]
name = "clk_hi"
modes = ["scan_shift"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_lo"
modes = ["scan_shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# PORT BUDGETS
# Every data port leaves 40% of the shift period to the tester and the neighbouring chain segments.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DFI ports carry the top's port buffer beside the specification's 360 and 500 ps.
[[timing.port]]
name = "dfi_pc*"
modes = ["func_hi"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dfi_pc*"
modes = ["func_lo"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

# Inner-edge ports leave 40% of the period to the top's hub registers and wires.
[[timing.port]]
name = "cfg_*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cmd_*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "fail_*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "sts_*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "refresh_tick"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "clk_run"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_in*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cmd_*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "fail_*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sts_*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "refresh_tick"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "clk_run"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
