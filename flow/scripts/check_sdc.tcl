# CONSTRAINTS THAT MATCH NOTHING
# The level's netlist is read, each query is watched for an empty answer, and the SDC named in
# CHECK_SDC is read once.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::watched_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}

read_sdc $::env(CHECK_SDC)
if {[llength $::unmatched]} {
  puts "check sdc: $::env(CHECK_SDC) has [llength $::unmatched] queries that match nothing:"
  foreach query $::unmatched {
    puts "  $query"
  }
  exit 1
}
puts "check sdc: every query of $::env(CHECK_SDC) matches"
