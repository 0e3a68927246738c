--timescale 1ps/1ps
rtl/common/hte_sync.sv
rtl/common/hte_rst_sync.sv
rtl/common/hte_clk_gate.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/top/hte_ctrl_sync.sv
rtl/top/hte_clk_root.sv
rtl/top/hte_hclk_bypass.sv
rtl/top/hte_ahb_slave.sv
rtl/top/hte_regs.sv
rtl/top/hte_cdc_bridge.sv
rtl/top/hte_bin_ctrl.sv
tests/unit/top_ctl/tb_clk_mux_model.sv
tests/unit/top_ctl/tb_top_ctl.sv
