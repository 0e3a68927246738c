# PLL CLOCK DISTRIBUTION
# Each PLL clock leaves its root gate at the west edge on a buffered trunk along the south gap of the centre
# strip to the die centre, where the top's clock mux takes it, and branches from there in an H-tree to the
# four column centres, each of which drives the clock pins of its south and north partitions. The tree is
# built here bottom-up with placed buffers and kept out of the tree builder's hands.
# The hook runs inside a procedure, so what the procedures below share is global.
set ::trunk_cell BUFx16f_ASAP7_75t_SL
set ::trunk_step 150.0
set ::mux_delay_stages 5
set ::tree_cells {}
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

proc pin_xy {iterm} {
  set dbu $::dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_partition {instance} {
  set master [$instance getMaster]
  expr {[$master isBlock] && [$master findMTerm clk_hi] ne "NULL" && [$master findMTerm clk_hi] ne ""}
}

proc input_pin {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock tree: $instance has no input"
}

# One buffer at a place, driving the given loads; returns its input pin.
proc add_buffer {name loads x y} {
  set pins [lmap iterm $loads {get_pins [string map {[ \\[ ] \\]} [$iterm getName]]}]
  set instance [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
  set db_instance [sta::sta_to_db_inst $instance]
  lappend ::tree_cells $db_instance
  input_pin $db_instance
}

# A buffer at the far end of each step of at most trunk_step along the way from (x0 y0) to the loads' buffer,
# and with first set, one at the start too.
proc add_repeaters {name load x0 y0 x1 y1 {first 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil($length / $::trunk_step))}]
  for {set step [expr {$steps - 1}]} {$step > 0 || ($first && $step == 0)} {incr step -1} {
    set share [expr {double($step) / $steps}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set load [add_buffer ${name}_rep$step [list $load] $x $y]
  }
  return $load
}

# PARTITIONS BY COLUMN
set partitions {}
foreach instance [$block getInsts] {
  if {[is_partition $instance]} {
    lappend partitions $instance
  }
}
set columns {}
foreach instance $partitions {
  set x [expr {[lindex [[$instance getBBox] xMin]] / double($dbu)}]
  dict lappend columns [format %012.3f $x] $instance
}
set column_keys [lsort [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "clock tree: expected four columns of partitions, found [llength $column_keys]"
}

# SOUTH GAP OF THE CENTRE STRIP
# The trunk runs between the south partitions' inner edge and the SRAMs, and the column buffers sit midway
# between the two rows, where the bitmap SRAMs of a column leave a gap.
set south_edge 0
set north_edge 1e9
set sram_bottom 1e9
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {[is_partition $instance]} {
    set top [expr {[$box yMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    if {[$instance getOrient] eq "R0" && $top > $south_edge} {
      set south_edge $top
    }
    if {[$instance getOrient] eq "MX" && $bottom < $north_edge} {
      set north_edge $bottom
    }
  } elseif {[[$instance getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($dbu))}]
  }
}
set mid_y [expr {($south_edge + $north_edge) / 2.0}]

# CLOCK WIRES
# Trunks are priced and routed on the upper layers.
set_routing_layers -clock M5-M7

# TREES
set tree_roots {}
foreach clock_pin {clk_hi clk_lo} {
  set first [lindex [dict get $columns [lindex $column_keys 0]] 0]
  set root_net [[$first findITerm $clock_pin] getNet]
  set root_driver [$root_net getFirstOutput]
  set root_xy [pin_xy $root_driver]
  lappend tree_roots [$root_net getName]

  # Each clock keeps its own track in the south gap.
  set gap_y [expr {$south_edge + ($sram_bottom - $south_edge) * ($clock_pin eq "clk_hi" ? 0.35 : 0.65)}]

  # Column buffers, each driving its south and north partition pins
  set column_inputs {}
  set column_xs {}
  foreach key $column_keys {
    set loads [lmap instance [dict get $columns $key] {$instance findITerm $clock_pin}]
    set x [lindex [pin_xy [lindex $loads 0]] 0]
    set index [llength $column_xs]
    set input [add_buffer clock_tree_${clock_pin}_column$index $loads $x $mid_y]
    lappend column_inputs [add_repeaters clock_tree_${clock_pin}_column$index $input $x $gap_y $x $mid_y]
    lappend column_xs $x
  }

  # Two branch buffers, each midway between its pair of columns
  set branch_inputs {}
  set branch_xs {}
  foreach pair {{0 1} {2 3}} {
    lassign $pair left right
    set x [expr {([lindex $column_xs $left] + [lindex $column_xs $right]) / 2.0}]
    set index [llength $branch_xs]
    set loads {}
    foreach column $pair {
      lappend loads [add_repeaters clock_tree_${clock_pin}_branch${index}_to$column [lindex $column_inputs $column] \
        $x $gap_y [lindex $column_xs $column] $gap_y]
    }
    set input [add_buffer clock_tree_${clock_pin}_branch$index $loads $x $gap_y]
    lappend branch_inputs $input
    lappend branch_xs $x
  }

  # Centre buffer, which also drives the top's own clock mux
  set centre_x [expr {([lindex $branch_xs 0] + [lindex $branch_xs 1]) / 2.0}]
  set loads {}
  foreach branch {0 1} {
    lappend loads [add_repeaters clock_tree_${clock_pin}_centre_to$branch [lindex $branch_inputs $branch] \
      $centre_x $gap_y [lindex $branch_xs $branch] $gap_y]
  }
  set mux_loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![is_partition [$iterm getInst]] && [$iterm getInst] ni $::tree_cells} {
      lappend mux_loads $iterm
    }
  }

  # The top's mux hangs on a short chain of buffers at the centre, so that its registers' clock comes about as
  # late as the partitions' registers' does through the H-tree and their own trees.
  set mux_input [add_buffer clock_tree_${clock_pin}_mux $mux_loads $centre_x $gap_y]
  for {set stage 1} {$stage < $::mux_delay_stages} {incr stage} {
    set mux_input [add_buffer clock_tree_${clock_pin}_mux_delay$stage [list $mux_input] $centre_x $gap_y]
  }
  lappend loads $mux_input
  set centre [add_buffer clock_tree_${clock_pin}_centre $loads $centre_x $gap_y]

  # Trunk from the root gate, whose own drive is weak
  add_repeaters clock_tree_${clock_pin}_trunk $centre {*}$root_xy $centre_x $gap_y 1
}

# CLOCK MUX AT THE CENTRE
# The top's mux and its leg synchronizers move next to the centre buffers; detailed placement makes them legal.
set mux_x [expr {$centre_x * $dbu}]
set mux_y [expr {$south_edge * $dbu + 2.0 * $dbu}]
foreach instance [$block getInsts] {
  if {[string match u_clk_mux.* [$instance getName]]} {
    $instance setLocation [expr {int($mux_x)}] [expr {int($mux_y)}]
  }
}
source [file join [file dirname [info script]] .. scripts pre_cts.tcl]

# KEEP THE TREE
# The trunk nets get double width and spacing on the upper layers, and no later repair touches the tree.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach instance $::tree_cells {
  set output [[lindex [lmap iterm [$instance getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  assign_ndr -ndr clock_trunk -net [$output getName]
  set_dont_touch [get_cells [$instance getName]]
  set_dont_touch [get_nets [$output getName]]
}
puts "clock tree: [llength $::tree_cells] trunk and H-tree buffers for $tree_roots"

# SCAN CLOCK
# Placement buffered the scan clock like any net. Those buffers go, so that the tree builder balances the
# partitions' scan clock pins with the top's scan leg.
set scan_buffers {}
set nets [list [[$block findBTerm scan_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$instance getMaster] getName]]} {
      lappend scan_buffers [$instance getName]
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {[llength $scan_buffers]} {
  remove_buffers [get_cells $scan_buffers]
}
puts "clock tree: [llength $scan_buffers] placement buffers taken off scan_clk"

# SCAN CLOCK DELAY AT THE PARTITIONS
# The PLL clocks reach the top's mux through a delay chain (above), so that the top's registers come about as
# late as the partitions' own. The scan clock had no such chain: balanced with the top's scan leg, the
# partitions' scan_clk pins came about 350 ps (FF) before the top's registers, against about 245 ps for
# clk_hi, and the routed ECO padded the partitions' outputs into the hubs for the capture hold of scan_shift
# with thousands of buffers, which then cost those paths their setup in func_hi (run r23). Each partition's
# scan_clk pin therefore gets a chain of SCAN_PARTITION_DELAY_STAGES buffers (SCAN_PARTITION_DELAY_CELL) beside
# it, which the tree builder balances with the top's scan leg. Twelve stages moved the miss to the other side
# (the read data inputs); six left both within what the routed ECOs mend.
set scan_delay_stages [expr {[info exists ::env(SCAN_PARTITION_DELAY_STAGES)] ? $::env(SCAN_PARTITION_DELAY_STAGES) : 0}]
set scan_delay_cell [expr {[info exists ::env(SCAN_PARTITION_DELAY_CELL)] ? $::env(SCAN_PARTITION_DELAY_CELL) : "BUFx2_ASAP7_75t_R"}]
if {$scan_delay_stages > 0} {
  set scan_delay_cells {}
  foreach instance $partitions {
    set load [get_pins [$instance getName]/scan_clk]
    lassign [pin_xy [$instance findITerm scan_clk]] x y
    for {set stage 0} {$stage < $scan_delay_stages} {incr stage} {
      set name scan_delay_[$instance getName]_$stage
      set buffer [insert_buffer -buffer_cell $scan_delay_cell -load_pins $load -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
      set db_buffer [sta::sta_to_db_inst $buffer]
      lappend scan_delay_cells $db_buffer
      set load [get_pins [$db_buffer getName]/A]
    }
  }
  # Kept as built, with the nets between them, once every chain stands.
  foreach db_buffer $scan_delay_cells {
    set_dont_touch [get_cells [$db_buffer getName]]
    set_dont_touch [get_nets [[[$db_buffer findITerm Y] getNet] getName]]
  }
  puts "clock tree: $scan_delay_stages $scan_delay_cell before each partition's scan_clk"
}

# TREES BELOW THE MUX
# The tree builder works only on the nets listed, so the PLL trunks stay as built above. It builds trees on
# every other net that reaches a register, an SRAM or a clock gate.
set tree_nets {}
foreach instance [$block getInsts] {
  if {[is_partition $instance] || $instance in $::tree_cells} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "" || [$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name ni {CLK clk}} {
      continue
    }
    if {![string match clock_tree_* [$net getName]] && [$net getName] ni $tree_nets} {
      lappend tree_nets [$net getName]
    }
  }
}
foreach port {scan_clk} {
  if {$port ni $tree_nets} {
    lappend tree_nets $port
  }
}
puts "clock tree: the tree builder takes [llength $tree_nets] nets"
set ::env(CTS_ARGS) [list {*}$::env(CTS_ARGS) -clk_nets $tree_nets]
