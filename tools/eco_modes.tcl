# MODES OF THE SECOND ROUTED ECO
# The three modes as sign-off reads them, each with a slow and a fast scene (func_hi, func_lo and scan_shift).
# scan_shift shows hold misses on the chains that func_hi cannot: its clock reaches the free-running and the
# gated branches below each mux through one leg.
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# (at_mean_arrival) on the timing it reads as it is sourced. Sign-off reads its SPEF first, so this does too:
# with the SDC read before the SPEF, the register was picked on timing without wires, and on run r23's layout
# the scan_shift budgets counted from a register 11.5 ps after the mean at the slow corner, which hid a hold
# miss of 2.7 ps on AHB inputs that sign-off found. The SPEF is read again after the SDC, whose loads are
# timed only then.
#   eco_read_modes SPEF
proc eco_read_modes {spef} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set ::clock_tree_built 1
  set ::flow_repair 0
  # The first mode named takes the scenes of the flow's corners.
  set_mode func_hi
  set_mode func_lo
  define_scene slow_lo -mode func_lo -liberty $::env(SLOW_LIB_FILES)
  define_scene fast_lo -mode func_lo -liberty $::env(FAST_LIB_FILES)
  set_mode scan_shift
  define_scene slow_shift -mode scan_shift -liberty $::env(SLOW_LIB_FILES)
  define_scene fast_shift -mode scan_shift -liberty $::env(FAST_LIB_FILES)
  set_mode func_hi
  read_spef $spef
  foreach {mode file} [list func_hi $::env(LEVEL_SDC_HI_FILE) func_lo $::env(LEVEL_SDC_LO_FILE) \
                         scan_shift $::env(LEVEL_SDC_SHIFT_FILE)] {
    set_mode $mode
    read_sdc $file
  }
  set_mode func_hi
  set_propagated_clock [all_clocks]
  read_spef $spef
  foreach mode {func_hi func_lo scan_shift} {
    set_mode $mode
    if {[llength [all_clocks]] == 0} { error "eco_modes.tcl: mode $mode has no clock" }
  }
  set_mode func_hi
}
