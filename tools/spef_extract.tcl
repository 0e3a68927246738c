# PARASITICS AS SIGN-OFF READS THEM
# OpenROAD session (openroad -exit): reads a routed DEF with the kit's LEFs, gives each cut layer the via
# resistance of the platform's setRC.tcl (there in kohm, here in ohm, as sign-off's extraction sets them),
# extracts with the kit's rules and writes one SPEF. ASAP7 has one set of rules, so the file serves the slow
# and the fast corner alike. laypnr's own extraction read the top's worst paths 8 to 13 ps better than this
# one (run r16), so the second routed ECO (tools/spef_eco.tcl) times on this file.
#   SPEF_LEFS   technology LEF first, then cell, macro and partition LEFs
#   SPEF_DEF    routed DEF
#   SPEF_OUT    SPEF to write
#   SPEF_RC     the platform's setRC.tcl
#   SPEF_RULES  the kit's extraction rules
foreach name {SPEF_LEFS SPEF_DEF SPEF_OUT SPEF_RC SPEF_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "spef_extract.tcl: $name is not set" }
}
foreach lef $::env(SPEF_LEFS) { read_lef $lef }
read_def $::env(SPEF_DEF)

set rc [open $::env(SPEF_RC)]
set cuts 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} { error "spef_extract.tcl: no layer $via in the technology" }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} { error "spef_extract.tcl: no via resistance in $::env(SPEF_RC)" }
puts "spef_extract: $cuts cut layers given their resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
