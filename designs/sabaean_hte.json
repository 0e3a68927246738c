{
  "top": "sabaean_hte",
  "files": [
    "rtl/common/hte_pkg.sv",
    "rtl/common/hte_clk_gate.sv",
    "rtl/common/hte_sync.sv",
    "rtl/common/hte_rst_sync.sv",
    "rtl/common/hte_clk_mux.sv",
    "rtl/channel/ch_cfg.sv",
    "rtl/channel/ch_dfi_regs.sv",
    "rtl/channel/hte_channel.sv",
    "rtl/channel/pc_bank_timers.sv",
    "rtl/channel/pc_cmd_queue.sv",
    "rtl/channel/pc_compare.sv",
    "rtl/channel/pc_control.sv",
    "rtl/channel/pc_datapath.sv",
    "rtl/channel/pc_ecc_encode.sv",
    "rtl/channel/pc_expect_gen.sv",
    "rtl/channel/pc_rd_track.sv",
    "rtl/channel/pc_recovery.sv",
    "rtl/channel/pc_refresh.sv",
    "rtl/channel/pc_repair.sv",
    "rtl/channel/pc_scheduler.sv",
    "rtl/common/hte_sram_256x64.sv",
    "rtl/top/bmp_fail_latch.sv",
    "rtl/top/bmp_merge.sv",
    "rtl/top/bmp_pc.sv",
    "rtl/top/gen_credits.sv",
    "rtl/top/gen_engine.sv",
    "rtl/top/gen_field_counter.sv",
    "rtl/top/gen_program.sv",
    "rtl/top/gen_row_planner.sv",
    "rtl/top/gen_walker.sv",
    "rtl/top/hte_ahb_slave.sv",
    "rtl/top/hte_bin_ctrl.sv",
    "rtl/top/hte_cdc_bridge.sv",
    "rtl/top/hte_chan_regs.sv",
    "rtl/top/hte_clk_root.sv",
    "rtl/top/hte_col_hub.sv",
    "rtl/top/hte_ctrl_sync.sv",
    "rtl/top/hte_hclk_bypass.sv",
    "rtl/top/hte_refresh_timer.sv",
    "rtl/top/hte_regs.sv",
    "rtl/top/hte_step_ctrl.sv",
    "rtl/top/hte_top_core.sv",
    "rtl/top/sabaean_hte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_lo",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sabaean_hte_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/hte_tb_pkg.sv",
      "tb/hte_ahb_master.sv",
      "tb/hte_stack_model.sv",
      "tb/sabaean_hte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+sweep=registers +test=idle",
      "+test=binswitch",
      "+test=rstn",
      "+sweep=lanes +test=hresetn",
      "+test=stopfail",
      "+test=dense",
      "+sweep=refresh +test=clear",
      "+test=repair",
      "+test=longstep",
      "+sweep=hold +test=lo",
      "+test=meet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hte_ref.py",
  "macros": [
    "fakeram_256x64",
    "hte_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sabaean_hte/config.mk",
    "sdc": [
      "constraints/sabaean_hte/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
