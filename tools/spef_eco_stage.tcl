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
#   ECO_HOLD_CELL      delay buffer put before an end that misses it
#   ECO_HOLD_STEP      hold that one such buffer gives at the fast corner, in ps
# Reads and writes $RESULTS_DIR/5_2_route.odb, and writes its DEF beside it for the next extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_modes.tcl]
source [file join [file dirname [info script]] eco_trim.tcl]

foreach name {ECO_SPEF ECO_REPAIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_STEP} {
  if {![env_var_exists_and_non_empty $name]} { error "spef_eco_stage.tcl: $name is not set" }
}
if {![file exists $::env(ECO_SPEF)]} { error "spef_eco_stage.tcl: no SPEF $::env(ECO_SPEF)" }
eco_read_modes $::env(ECO_SPEF)

# Ends of internal pins whose hold slack lies under the margin, in ps, as a dict of pin name and worst slack
# over all scenes. Output ports are not ends here.
proc eco_hold_ends {margin} {
  set file [file join $::env(RESULTS_DIR) 5_2_spef_eco_hold_ends.txt]
  report_checks -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $file
  set ends {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line \
          -> name cell required actual slack]} continue
    if {$cell in {output inout}} continue
    if {$slack >= $margin} continue
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} { dict set ends $name $slack }
  }
  close $in
  return $ends
}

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
  # Hold buffers that a setup miss does not need for hold go first, then sizing mends what is left.
  eco_trim_hold_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) {slow slow_lo} {fast fast_lo fast_shift}
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
  # Hold is mended by delay buffers right before each end that misses the margin, as many as the miss needs
  # at one step each. repair_timing -hold, on run r16's layout, put four buffers on DFI read data inputs
  # that needed one (it reads the new short nets as slower than they route): the check round read those
  # ends 13 ps or more over the margin, and flat timing, whose port budgets count from the partitions'
  # register arrivals, read their setup 27 ps short.
  set hold_ends [eco_hold_ends $::env(ECO_HOLD_MARGIN)]
  set step $::env(ECO_HOLD_STEP)
  set added 0
  dict for {name slack} $hold_ends {
    set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $step))}]
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "spef_eco_stage.tcl: hold end $name is not one pin" }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
      incr added
    }
  }
  puts "spef_eco: [dict size $hold_ends] hold ends under $::env(ECO_HOLD_MARGIN) ps, $added delay buffers ($::env(ECO_HOLD_CELL), about $step ps each at the fast corner)"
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
