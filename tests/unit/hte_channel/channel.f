tb/models/ICGx2_ASAP7_75t_R.sv
rtl/common/hte_pkg.sv
rtl/common/hte_clk_gate.sv
rtl/common/hte_clk_mux.sv
rtl/common/hte_rst_sync.sv
rtl/channel/pc_cmd_queue.sv
rtl/channel/pc_bank_timers.sv
rtl/channel/pc_refresh.sv
rtl/channel/pc_recovery.sv
rtl/channel/pc_scheduler.sv
rtl/channel/pc_control.sv
rtl/channel/pc_ecc_encode.sv
rtl/channel/pc_expect_gen.sv
rtl/channel/pc_repair.sv
rtl/channel/pc_compare.sv
rtl/channel/pc_rd_track.sv
rtl/channel/pc_datapath.sv
rtl/channel/ch_dfi_regs.sv
rtl/channel/ch_cfg.sv
rtl/channel/hte_channel.sv
tests/unit/hte_channel/tb_hte_channel.sv
