# CLOCK WIRES
# The tree is routed on M5 and above, while the platform prices clock wire at a thinner layer's resistance.
set_wire_rc -clock -layer M5

# INPUT BUFFERS
# The placement step buffers the ports, but passes over an input whose first loads it takes as its own
# synchronizer or clock control. Every data input gets a buffer ahead of its logic, and so does hclk, whose
# port meets the test bypass mux ahead of its tree.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_hi clk_lo scan_clk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name input_buffer
    puts "input buffer: [$bterm getName]"
  }
}

source [file join [file dirname [info script]] clock_mux.tcl]
