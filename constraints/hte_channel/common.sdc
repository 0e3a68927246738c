# ENVIRONMENT
set_load 2.0 [all_outputs]
# The abstract's timing model would count a driving cell into every arc, so the views are written without one.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# RESETS AND CLOCK CONTROL
# The raw resets and the clock selection enter the reset synchronizer and the mux's leg synchronizers, and
# clk_sel_ack leaves for a synchronizer at the top. They get a bound of one clk_hi period in place of a
# clocked budget, and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n clk_rst_n clk_sel}]
set_false_path -hold -from [get_ports {rst_n clk_rst_n clk_sel}]
set_max_delay 909 -ignore_clock_latency -to [get_ports clk_sel_ack]
set_false_path -hold -to [get_ports clk_sel_ack]
