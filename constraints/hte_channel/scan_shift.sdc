set constraints [file dirname [info script]]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The PLL clocks keep running while the tester shifts. With test_mode high they reach only the mux's leg
# synchronizers, which are not on a chain.
create_clock -name clk_hi -period 909 [get_ports clk_hi]
create_clock -name clk_lo -period 1250 [get_ports clk_lo]
set_clock_uncertainty -setup 27 [get_clocks clk_hi]
set_clock_uncertainty -setup 38 [get_clocks clk_lo]
set_clock_uncertainty -hold 8 [get_clocks {clk_hi clk_lo}]

# CLOCK SELECTION
# test_mode opens the scan leg and closes both PLL legs, and scan_en selects every scan flop's SI input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join $constraints common.sdc]

# CLOCK CROSSINGS
# The leg synchronizers pass the selection between the PLL clocks, and the acknowledgement register takes
# the clk_lo leg's state on scan_clk. Each crossing is bounded by the shorter period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks scan_clk]

# PORT DELAYS
# The tester and the neighbouring chain segments get 40% of the shift period at every data port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {dfi_pc*_rddata_valid dfi_pc*_rddata[*] clk_run refresh_tick fail_hold cfg_req cfg_we
  cfg_addr[*] cfg_wdata[*] cmd_row_valid cmd_row[*] cmd_col_valid cmd_col[*] cmd_pc_en[*] scan_in[*]}]
set shift_outputs [get_ports {dfi_pc*_row_* dfi_pc*_col_* dfi_pc*_wrdata_en dfi_pc*_wrdata[*] cfg_ack cfg_rdata[*]
  cmd_row_credit[*] cmd_col_credit[*] cmd_maint_req[*] cmd_maint_ack[*] fail_pc*_valid fail_pc*_lanes[*]
  fail_pc*_addr[*] fail_pc*_seq[*] sts_* scan_out[*]}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
