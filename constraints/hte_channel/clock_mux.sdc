# CLOCK MUX LEGS
# The legs that the mode does not select are held closed at their gate enables, the state that the interlock
# keeps them in through the mode, so every register sees only the selected port clock and the levels are
# timed as one domain. The scan leg is closed by test_mode.
set stopped_legs [dict get {
  clk_hi {lo_free lo_trunk}
  clk_lo {hi_free hi_trunk}
  scan_clk {hi_free hi_trunk lo_free lo_trunk}
} $selected_clock]
foreach leg $stopped_legs {
  set_case_analysis 0 [get_pins ${mux_prefix}u_clk_mux.u_${leg}.u_icg/ENA]
}
