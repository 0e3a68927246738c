set ::abstract_views 1
set constraints [file dirname [info script]]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# CLOCK SELECTION
# The shift view is written with test_mode and scan_en free, since the timer passes no rising edge through a
# clock gate whose enable is held at 1. The PLL legs of the top's mux and the partitions' PLL clock pins are
# held low in test_mode's place, and hclk, which the test bypass then also passes, is held low as in shift.
foreach leg {hi_free hi_trunk lo_free lo_trunk} {
  set_case_analysis 0 [get_pins u_clk_mux.u_${leg}.u_icg/ENA]
}
set_case_analysis 0 [get_pins {u_ch*/clk_hi u_ch*/clk_lo}]
set_case_analysis 0 [get_ports hclk]

source [file join $constraints common.sdc]
