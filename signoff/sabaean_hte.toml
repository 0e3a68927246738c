include = "signoff/sabaean_hte.limits.toml"
design = "designs/sabaean_hte.json"
# A whole run holds most of the machine's memory, and the rtl check's read of the RTL then took over the
# 15 minutes that the default patience allows (run r19).
patience = 6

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
lib = { slow = "build/hte_channel/abstract/hte_channel_slow.lib", typical = "build/hte_channel/abstract/hte_channel_typical.lib", fast = "build/hte_channel/abstract/hte_channel_fast.lib" }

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
# irq is an hclk output like the AHB-Lite ones.
[[timing.port]]
name = "irq"
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 1.25]

# Scan data moves only in scan_shift. In the functional modes the scan ports leave the outside nothing. They
# keep 1 ps, since a budget of 0 counted from the mean arrival is refused.
[[timing.port]]
name = "scan_in*"
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 0.001]

[[timing.port]]
name = "scan_out*"
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 0.001]

# Every data port leaves 40% of the shift period to the tester in scan_shift.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_hreset_sync.*", "u_channel_reset_sync.*", "u_channel_hreset_sync.*", "u_bin_ctrl.u_rst_sync.*", "u_root_hi.u_rst_sync.*", "u_root_lo.u_rst_sync.*"]
reason = "each reset, and the engine reset formed from both, is released through a two-stage reset synchronizer on the clock it resets; the bridge's hclk side sees rst_n through one on hclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
to = ["u_clk_mux.hi_stage1", "u_clk_mux.hi_select", "u_clk_mux.lo_stage1", "u_clk_mux.lo_select", "u_clk_mux.sel_ack"]
reason = "the engine reset clears the mux's clock control asynchronously; at its release every such flop's D equals its reset value (the bin is clk_hi and the clk_lo leg closed), so the release changes nothing on the first edge"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.state"]
reason = "the slave's state takes the raw hresetn as a synchronous clear, so that HREADYOUT is high from the first hclk edge of the reset whatever the power-up state; the reset is asserted asynchronously as hrst is, and at its release the master is still in reset and the state's D is READY with hresetn at either value"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
to = ["u_ch*.rst_n", "u_ch*.clk_rst_n"]
reason = "each partition takes the raw resets into its own reset synchronizer and clock control, which its own sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_bin_ctrl.bin"]
to = ["u_ch*.clk_sel"]
reason = "each partition takes clk_sel into its own leg synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_bin_ctrl.bin"]
to = ["u_clk_mux.hi_stage1", "u_clk_mux.lo_stage1"]
gated_by = ["u_clk_mux.hi_select", "u_clk_mux.lo_select"]
reason = "the top mux's legs take the bin into two-stage synchronizers, gated by the other leg's state for the interlock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.hi_select", "u_clk_mux.lo_select"]
to = ["u_clk_mux.hi_stage1", "u_clk_mux.lo_stage1"]
gated_by = ["u_bin_ctrl.bin"]
reason = "each leg of the top mux takes the other leg's state into its two-stage synchronizer, gated by the bin, as in the partition's mux"

[[crossing]]
scheme = "other"
from = ["u_clk_mux.lo_select"]
to = ["u_clk_mux.sel_ack"]
reason = "sel_ack retimes the clk_lo leg's state onto clk_hi for the bin control, which takes it into a two-stage synchronizer on hclk (u_bin_ctrl.u_sel_ack_sync); nothing else reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bin_ctrl.hold", "u_bin_ctrl.root_enable", "u_bin_ctrl.bin", "u_bridge.request", "u_bridge.acknowledge", "u_bridge.blocked", "u_bridge.blocked_taken", "u_ch*.clk_sel_ack", "u_clk_mux.sel_ack", "u_root_hi.u_enable_sync.sync_stage2", "u_root_lo.u_enable_sync.sync_stage2", "u_core.u_step.status", "u_core.u_step.drained", "u_core.u_step.step_done_toggle", "u_core.u_step.clear_done_toggle", "u_core.u_step.refused_toggle"]
reason = "levels and toggles of the bin control, the bridge handshake and the step status each enter a two-stage synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_addr", "u_bridge.request_wdata", "u_bridge.request_write"]
reason = "the bridge holds the request's address and data stable from before its request toggles until the acknowledgement returns, and the channel side takes them when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
reason = "the channel side holds the answer stable from before the acknowledgement toggles, and the hclk side takes it when the synchronized acknowledgement changes"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single and burst transfers alike, SEQ and NONSEQ alike (htrans[0]), and ignores the protection bits"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains through the partitions and the top's flops are stitched after the first global placement"
