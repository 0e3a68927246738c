# MODES OF THE SECOND ROUTED ECO
# The three modes as sign-off reads them, each with a slow and a fast scene (func_hi, func_lo and scan_shift),
# loaded as tools/routed_eco.tcl loads them for the first ECO.
# scan_shift shows hold misses on the chains that func_hi cannot: its clock reaches the free-running and the
# gated branches below each mux through one leg.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set ::clock_tree_built 1
set ::flow_repair 0
set_mode func_hi
read_sdc $::env(LEVEL_SDC_HI_FILE)
set_mode func_lo
define_scene slow_lo -mode func_lo -liberty $::env(SLOW_LIB_FILES)
define_scene fast_lo -mode func_lo -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(LEVEL_SDC_LO_FILE)
set_mode scan_shift
define_scene slow_shift -mode scan_shift -liberty $::env(SLOW_LIB_FILES)
define_scene fast_shift -mode scan_shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(LEVEL_SDC_SHIFT_FILE)
set_mode func_hi
set_propagated_clock [all_clocks]
