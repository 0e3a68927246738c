read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
write_verilog $::env(NETLIST)

set block [ord::get_db_block]

# SCAN OUTPUTS
# The compared copy loses the scan output ports, which the reference lacks, and keeps the chains' nets.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# PHYSICAL CELLS
# Cells without a signal pin (taps) leave the compared copy, so that the checker has nothing to drop.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { $mterm getName } else { continue }
    }]
    if {[llength $signal_pins] == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(COMPARED_NETLIST)
