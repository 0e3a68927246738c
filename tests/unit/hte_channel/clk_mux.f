tb/models/ICGx2_ASAP7_75t_R.sv
rtl/common/hte_clk_gate.sv
rtl/common/hte_clk_mux.sv
tests/unit/hte_channel/tb_hte_clk_mux.sv
