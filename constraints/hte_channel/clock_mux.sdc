# CLOCK MUX LEGS
# Both legs of the PLL clock that the mode does not select are held closed at their gate enables, which is
# the state the interlock keeps them in through the mode, so every register sees only the selected port clock
# and the levels are timed as one domain. The scan leg is closed by test_mode.
set stopped_legs [expr {$selected_clock eq "clk_hi" ? {lo_free lo_trunk} : {hi_free hi_trunk}}]
foreach leg $stopped_legs {
  set_case_analysis 0 [get_pins ${mux_prefix}u_clk_mux.u_${leg}.u_icg/ENA]
}
