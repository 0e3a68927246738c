create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
create_clock -name clk_hi -period 909 [get_ports clk_hi]
create_clock -name clk_lo -period 1250 [get_ports clk_lo]

# Scan is on.
set_case_analysis 1 [get_ports {test_mode scan_en}]

set_load 2.0 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The leg synchronizers cross between the PLL clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports d]
set_input_delay {*}$outside -min 60 [get_ports d]
set_output_delay {*}$outside -max 4000 [get_ports q]
set_output_delay {*}$outside -min 0 [get_ports q]
