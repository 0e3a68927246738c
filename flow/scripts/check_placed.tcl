# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set lines [split [string trim [read [set channel [open $report]]]] "\n"]
close $channel
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  error "check placed: [lindex $lines 0] ([join [lrange $lines 1 5] { }])"
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
