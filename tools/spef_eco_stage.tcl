# SECOND ROUTED ECO STAGE: TIMED ON SIGN-OFF'S PARASITICS
# Runs after the first routed ECO, in a session of its own. laypnr's own extraction read the top's worst paths
# 8 to 13 ps better than the extraction that sign-off makes (run r16), so this stage times the routed design on
# a SPEF that tools/spef_extract.tcl wrote from the same layout as sign-off writes its own, repairs setup and hold
# with small margins, and routes the changed nets again. laypnr's timer on such a SPEF read the top's worst
# setup path within 0.1 ps of sign-off's and its worst hold path 1.9 ps better (run r16's layout).
#   ECO_SPEF           SPEF of the routed design, as tools/spef_extract.tcl writes it
#   ECO_REPAIR         1 repairs and routes; 0 only reports the timing on ECO_SPEF
#   ECO_SETUP_MARGIN   setup slack to aim for, in ps
#   ECO_HOLD_MARGIN    hold slack to aim for, in ps
# Reads and writes $RESULTS_DIR/5_2_route.odb, and writes its DEF beside it for the next extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_modes.tcl]

foreach name {ECO_SPEF ECO_REPAIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![env_var_exists_and_non_empty $name]} { error "spef_eco_stage.tcl: $name is not set" }
}
if {![file exists $::env(ECO_SPEF)]} { error "spef_eco_stage.tcl: no SPEF $::env(ECO_SPEF)" }
read_spef $::env(ECO_SPEF)

puts "spef_eco: timing on $::env(ECO_SPEF)"
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

if {$::env(ECO_REPAIR) == 1} {
  # The output ports are left out of the repair. Their budgets count from the register nearest the mean clock
  # arrival, and laypnr's timer picks another register than sign-off's: on run r16's layout it read the DFI
  # outputs 7 ps short of setup in func_hi and 24 ps short of hold in scan_shift, where sign-off's timing of the
  # same layout and SPEF met both. Repairing them here would pad paths that meet and spend setup on them.
  # This holds in this session only; the check round and sign-off time the ports.
  foreach mode {func_hi func_lo scan_shift} {
    set_mode $mode
    set_false_path -to [all_outputs]
  }
  set_mode func_hi
  puts "spef_eco: output ports left out of the repair"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
  report_checks -path_delay min -group_path_count 10 -format end

  # The session of edits opens before the edits, so that the routes they touch are updated at its end.
  follow_edits
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  puts "spef_eco: repaired on the SPEF (changed nets are estimated)"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  set result [follow_edits -detailed]
  global_route -end_incremental
  puts "spef_eco: routed the edits: $result"
  if {[dict exists $result violations] && [dict get $result violations] > 0} {
    set left [finish_route]
    puts "spef_eco: finish_route leaves $left violations"
    if {$left > 0} { error "spef_eco_stage.tcl: the ECO's route leaves $left violations" }
  }
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
write_def $::env(RESULTS_DIR)/5_2_route.def
