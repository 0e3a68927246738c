# LIBRARIES
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $thread_count

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Flops without a scan twin are barred, so that every register can be swapped after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set rtl_options [list -top $::env(DESIGN_NAME) -include $::env(SYNTH_INCLUDE_DIR) -ignore_assertions]
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL_FILES)

# REGISTERS
# Registers stay by name and polarity, so that the layout's netlist pairs with the RTL register for register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Cells keep their unit's path in the flat netlist, so that a placement region can hold a whole unit.
if {[info exists ::env(SYNTH_UNIT_PATHS)] && $::env(SYNTH_UNIT_PATHS)} {
  set_keep_hierarchy -all -across
}

# CLOCK GATES
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8 -max_bits 32 -auto

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium -stages $::env(SYNTH_OUT_DIR)/stages

# RESULTS
report_results > $::env(SYNTH_OUT_DIR)/results.txt
report_estimate > $::env(SYNTH_OUT_DIR)/estimate.txt
report_cell_usage > $::env(SYNTH_OUT_DIR)/cells.txt
report_design_area > $::env(SYNTH_OUT_DIR)/area.txt
write_register_record $::env(SYNTH_OUT_DIR)/registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
