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

# Scan data moves only in scan_shift. In the functional modes the scan ports leave the top nothing. They keep
# 1 ps, since a budget of 0 counted from the mean arrival is refused.
[[timing.port]]
name = "scan_in*"
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 0.001]

[[timing.port]]
name = "scan_out*"
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 0.001]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the raw channel reset is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clk_mux.hi_stage1", "u_clk_mux.lo_stage1"]
gated_by = ["u_clk_mux.hi_select", "u_clk_mux.lo_select"]
reason = "the selection enters each leg's two-stage synchronizer, gated by the other leg's state for the interlock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.hi_select", "u_clk_mux.lo_select"]
to = ["u_clk_mux.hi_stage1", "u_clk_mux.lo_stage1"]
gated_by = ["clk_sel"]
reason = "each leg's state enters the other leg's two-stage synchronizer, gated by the mux's select"

[[crossing]]
scheme = "other"
from = ["u_clk_mux.lo_select"]
to = ["u_clk_mux.sel_ack"]
reason = "sel_ack retimes the clk_lo leg's state onto the mux output for the top, whose bin control takes it through two stages of its own; nothing in the partition reads it"

[[crossing]]
scheme = "other"
from = ["clk_rst_n"]
reason = "the engine reset clears the clock control asynchronously; at its release every clock-control flop's D equals its reset value (clk_sel is 0 and the clk_lo leg closed), so the release changes nothing on the first edge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no configuration register has a field above bit 14"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
