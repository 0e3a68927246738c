# ROUTED TIMING REPAIR
# The last misses are mended on the routed design, timed on extracted parasitics in the three modes as
# sign-off reads them. scan_shift shows hold misses on the chains that func_hi cannot: its clock reaches the
# free-running and the gated branches below each mux through one leg.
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

# The top aims above zero, since sign-off's extraction read its worst paths about 12 ps slower than the repair's.
set setup_margin 0
if {[env_var_exists_and_non_empty ROUTED_SETUP_MARGIN]} {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
set hold_margin 5
if {[env_var_exists_and_non_empty ROUTED_HOLD_MARGIN]} {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
