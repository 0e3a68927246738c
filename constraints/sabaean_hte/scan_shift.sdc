set constraints [file dirname [info script]]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The PLL clocks keep running while the tester shifts. With test_mode high they reach only the root gates
# and the muxes' leg synchronizers, none of which is on a chain.
create_clock -name clk_hi -period 909 [get_ports clk_hi]
create_clock -name clk_lo -period 1250 [get_ports clk_lo]
set_clock_uncertainty -setup 27 [get_clocks clk_hi]
set_clock_uncertainty -setup 38 [get_clocks clk_lo]
set_clock_uncertainty -hold 8 [get_clocks {clk_hi clk_lo}]

# CLOCK SELECTION
# test_mode opens every mux's scan leg, closes the PLL legs and puts the hclk flops on scan_clk through the
# test bypass. scan_en selects every scan flop's SI input.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# hclk reaches nothing past the bypass here, so it is held low in place of a delay.
set_case_analysis 0 [get_ports hclk]
# The partitions' views carry arcs to their PLL clock pins as well. test_mode closes those legs inside, so
# the pins are held low and each partition shifts on scan_clk alone.
set_case_analysis 0 [get_pins {u_ch*/clk_hi u_ch*/clk_lo}]

source [file join $constraints common.sdc]

# CLOCK CROSSINGS
# The leg and root-gate synchronizers pass the selection between the PLL clocks and the bin control, which
# shifts on scan_clk here. Each crossing is bounded by the shorter period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]
set_max_delay 909 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_hi]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks scan_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_lo]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks scan_clk]

# PORT DELAYS
# The tester gets 40% of the shift period at every data port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {dfi*_rddata_valid dfi*_rddata[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
  ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[*]}]
set shift_outputs [get_ports {dfi*_row_* dfi*_col_* dfi*_wrdata_en dfi*_wrdata[*] ahb_hreadyout ahb_hrdata[*]
  ahb_hresp irq scan_out[*]}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
