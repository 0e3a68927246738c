include = "signoff/sabaean_hte.limits.toml"
design = "designs/sabaean_hte.json"

[files]
synth = "build/sabaean_hte/synth/sabaean_hte.v"
def = "build/sabaean_hte/final/sabaean_hte.def"
gds = "build/sabaean_hte/final/sabaean_hte.gds"

# MODES
[[mode]]
name = "func_hi"
sdc = ["constraints/sabaean_hte/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/sabaean_hte/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sabaean_hte/scan_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "hte_channel"
lef = "build/hte_channel/abstract/hte_channel.lef"
gds = "build/hte_channel/final/hte_channel.gds"
lib = { slow = "build/hte_channel/abstract/hte_channel_slow.lib", fast = "build/hte_channel/abstract/hte_channel_fast.lib" }

# CLOCKS
# The PLL clocks keep running in scan_shift, where they reach only the root gates and the leg synchronizers.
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
# Scan ports are budgeted like the DFI ports in the functional modes, and every data port leaves 40% of the
# shift period to the tester in scan_shift.
[[timing.port]]
name = "scan_in*"
modes = ["func_hi"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
modes = ["func_hi"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_in*"
modes = ["func_lo"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func_lo"]
output_ns = [0.0, 0.5]

# irq is an hclk output like the AHB-Lite ones.
[[timing.port]]
name = "irq"
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
