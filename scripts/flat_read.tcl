# LIBRARIES
foreach library $flat_libraries {
  read_liberty $library
}

# NETLISTS
# The partition is read last, so that its netlist replaces any stub of it in the top's.
read_verilog $flat_top_netlist
read_verilog $flat_block_netlist
link_design $flat_top

set flat_blocks [get_cells -filter "ref_name == $flat_block"]
if {![llength $flat_blocks]} {
  error "$flat_top holds no instance of $flat_block"
}

# PARASITICS
read_spef $flat_top_spef
foreach block $flat_blocks {
  read_spef -path [get_full_name $block] $flat_block_spef
}

# CONSTRAINTS
# The timer passes no rising edge through a clock gate whose enable is held at 1. In scan_shift the case
# analysis on test_mode and scan_en is therefore left out, the PLL legs are held closed in its place, and both
# inputs are timed as static ones on scan_clk, which times D and SI inputs alike.
set clock_tree_built 1
if {$flat_clock eq "scan_clk"} {
  rename set_case_analysis flat_set_case_analysis
  proc set_case_analysis {value objects} {
    set kept [lmap object $objects {
      if {[get_name $object] in {test_mode scan_en}} continue
      set object
    }]
    if {[llength $kept]} {
      flat_set_case_analysis $value $kept
    }
  }
}
foreach file $flat_sdc {
  source $file
}
if {$flat_clock eq "scan_clk"} {
  rename set_case_analysis {}
  rename flat_set_case_analysis set_case_analysis
  set_input_delay 0 -clock scan_clk [get_ports {test_mode scan_en}]
  # test_mode stays high through the shift, as each level's case analysis holds it, and is left live here only
  # so that the clock legs pass edges. It gets no hold check, since otherwise the gate of the hclk test bypass
  # would check it against the falling edge of scan_clk.
  set_false_path -hold -from [get_ports test_mode]
  # scan_en is also held high through the whole shift, and the tester moves it only with scan_clk stopped.
  # Timed as data here, it would meet the SE pins against clock arrivals of 800 ps with no delay of its own.
  set_false_path -hold -from [get_ports scan_en]
}

# The top's constraints hold the unselected clock pins of each partition's view. Flat, each partition's own
# legs are held instead, so that its leg synchronizers keep their clocks.
foreach block $flat_blocks {
  foreach pin {clk_hi clk_lo} {
    catch {unset_case_analysis [get_pins [get_full_name $block]/$pin]}
  }
}

# The top's constraints see each partition as a cell, so every mux gets the leg case analysis here.
set selected_clock $flat_clock
foreach prefix [concat {{}} [lmap block $flat_blocks {string cat [get_full_name $block] /}]] {
  set mux_prefix $prefix
  foreach file $flat_block_sdc {
    source $file
  }
}
set_propagated_clock [all_clocks]

# Each level bounds its own half of the clk_sel crossing, from the bin register to the partition pin and from
# the pin to the leg synchronizers, by one clk_hi period, so flat the whole crossing gets both halves.
foreach block $flat_blocks {
  set_max_delay 1818 -ignore_clock_latency -through [get_pins [get_full_name $block]/clk_sel]
}
