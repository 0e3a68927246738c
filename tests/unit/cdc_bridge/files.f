--timescale 1ps/1ps
rtl/common/hte_sync.sv
rtl/common/hte_rst_sync.sv
rtl/top/hte_cdc_bridge.sv
rtl/top/hte_regs.sv
tests/unit/cdc_bridge/tb_cdc_bridge.sv
