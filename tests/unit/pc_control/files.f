rtl/common/hte_pkg.sv
rtl/channel/pc_cmd_queue.sv
rtl/channel/pc_bank_timers.sv
rtl/channel/pc_refresh.sv
rtl/channel/pc_recovery.sv
rtl/channel/pc_scheduler.sv
rtl/channel/pc_control.sv
tests/unit/pc_control/pc_rule_checker.sv
tests/unit/pc_control/tb_pc_control.sv
