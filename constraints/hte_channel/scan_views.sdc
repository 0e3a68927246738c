set ::abstract_views 1
set constraints [file dirname [info script]]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# CLOCK SELECTION
# The shift view is written with test_mode and scan_en free, since the timer passes no rising edge through a
# clock gate whose enable is held at 1. The PLL legs are held closed in test_mode's place.
set selected_clock scan_clk
set mux_prefix ""
source [file join $constraints clock_mux.sdc]

source [file join $constraints common.sdc]
