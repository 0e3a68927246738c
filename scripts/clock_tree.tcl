# Latency of a register is taken midway between its early and late arrival, as the port budgets take it, so the
# 5% derates of the constraints do not count as insertion or skew.
proc register_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc group_of {pin} {
  global flat_blocks
  set name [get_full_name $pin]
  foreach block $flat_blocks {
    set prefix "[get_full_name $block]/"
    if {[string first $prefix $name] == 0} {
      return [get_full_name $block]
    }
  }
  return top
}

# SINKS
# Arrivals are read only after a full timing update, since a property query before it crashes the timer.
worst_slack -max
# Registers of the clock control run on the PLL clocks ahead of the muxes and take their inputs through
# synchronizers, so they count for insertion but not for the skew of the channel clock.
set flat_sinks {}
set flat_insertion 0.0
set flat_insertion_pin ""
set flat_unclocked 0
foreach pin [all_registers -clock $flat_clock -clock_pins -edge_triggered] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match DFF* $cell] && ![string match SDF* $cell]} {
    continue
  }
  set latency [register_latency $pin]
  if {$latency eq ""} {
    incr flat_unclocked
    continue
  }
  if {$latency > $flat_insertion} {
    set flat_insertion $latency
    set flat_insertion_pin [get_full_name $pin]
  }
  set control 0
  foreach pattern $flat_control {
    if {[string match $pattern [get_full_name $pin]]} {
      set control 1
    }
  }
  if {!$control} {
    dict lappend flat_sinks [group_of $pin] $latency
  }
}

# FIGURES
puts [format "CLOCK %s %s %s insertion %.1f at %s" $flat_mode $flat_corner $flat_clock $flat_insertion $flat_insertion_pin]
puts [format "CLOCK %s %s %s unclocked %d" $flat_mode $flat_corner $flat_clock $flat_unclocked]
set all_latencies {}
dict for {group latencies} $flat_sinks {
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "SKEW %s %s %s %s %.1f from %.1f to %.1f over %d" \
    $flat_mode $flat_corner $flat_clock $group [expr {$high - $low}] $low $high [llength $latencies]]
  lappend all_latencies {*}$latencies
}
if {[llength $all_latencies]} {
  set low [tcl::mathfunc::min {*}$all_latencies]
  set high [tcl::mathfunc::max {*}$all_latencies]
  puts [format "SKEW %s %s %s all %.1f from %.1f to %.1f over %d" \
    $flat_mode $flat_corner $flat_clock [expr {$high - $low}] $low $high [llength $all_latencies]]
}
