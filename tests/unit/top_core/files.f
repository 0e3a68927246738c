--timescale 1ps/1ps
rtl/common/hte_pkg.sv
rtl/common/hte_clk_gate.sv
rtl/common/hte_sram_256x64.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
rtl/top/gen_field_counter.sv
rtl/top/gen_walker.sv
rtl/top/gen_row_planner.sv
rtl/top/gen_credits.sv
rtl/top/gen_program.sv
rtl/top/gen_engine.sv
rtl/top/bmp_merge.sv
rtl/top/bmp_pc.sv
rtl/top/bmp_fail_latch.sv
rtl/top/hte_col_hub.sv
rtl/top/hte_chan_regs.sv
rtl/top/hte_step_ctrl.sv
rtl/top/hte_refresh_timer.sv
rtl/top/hte_top_core.sv
tests/unit/top_core/tb_core_pkg.sv
tests/unit/top_core/tb_partition.sv
tests/unit/top_core/tb_hte_top_core.sv
