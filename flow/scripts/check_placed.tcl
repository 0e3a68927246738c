# UNCONSTRAINED ENDPOINTS
# The timer also reports every data pin that has a check against a clock held constant. A partition's view
# carries checks against all of its clocks, and each mode holds the partition's clock pins that it does not
# run. Such a pin counts here only where its partition runs on no clock, or where a running clock's check
# at the pin is not timed.
namespace eval unconstrained {
  proc held {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
  }

  proc check_clocks {pin} {
    set clocks {}
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "setup"} {
          lappend clocks [$edge from_pin]
        }
      }
      $edges finish
    }
    return $clocks
  }

  proc running {clocks} {
    set result {}
    foreach clock $clocks {
      if {![held $clock]} {
        lappend result $clock
      }
    }
    return $result
  }

  proc block_clocks {instance} {
    set clocks {}
    foreach pin [get_pins -of_objects $instance] {
      lappend clocks {*}[check_clocks $pin]
    }
    lsort -unique $clocks
  }

  proc blocks {} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
      if {[[$instance getMaster] isBlock]} {
        lappend found [get_cells [$instance getName]]
      }
    }
    return $found
  }

  proc on_block {pin} {
    expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
  }

  # A path that ends at a check or a delay bound times its pin, and so does a clocked path that an exception cuts.
  proc timed {pins} {
    set found {}
    if {![llength $pins]} {
      return $found
    }
    set ends [find_timing_paths -to $pins -unconstrained -path_delay max -endpoint_path_count 1 \
      -group_path_count [expr {4 * [llength $pins]}]]
    foreach end $ends {
      if {![$end is_unconstrained] || [$end startpoint_clock] ne "NULL"} {
        dict set found [get_full_name [$end pin]] 1
      }
    }
    return $found
  }

  proc reported {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set names {}
    set listing 0
    foreach line $lines {
      if {[regexp {There (is|are) \d+ unconstrained endpoints?} $line]} {
        set listing 1
      } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend names $name
      } else {
        set listing 0
      }
    }
    return $names
  }

  proc endpoints {report} {
    set names [reported $report]

    # Partition pins with a held clock, and the running clocks of their checks
    set partition_running {}
    set excusable {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || ![on_block $pin]} {
        continue
      }
      set instance [get_full_name [$pin instance]]
      if {![dict exists $partition_running $instance]} {
        dict set partition_running $instance [llength [running [block_clocks [$pin instance]]]]
      }
      set clocks [check_clocks $pin]
      set live [running $clocks]
      if {[dict get $partition_running $instance] && [llength $live] < [llength $clocks]} {
        dict set excusable $name [llength $live]
      }
    }

    set checked {}
    dict for {name live} $excusable {
      if {$live} {
        lappend checked [get_pins $name]
      }
    }
    set timed_names [timed $checked]

    set left {}
    foreach name $names {
      if {[dict exists $excusable $name] && (![dict get $excusable $name] || [dict exists $timed_names $name])} {
        continue
      }
      lappend left $name
    }
    return $left
  }

  proc require {left prefix what} {
    set found 0
    foreach name $left {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set found 1
      }
    }
    if {!$found} {
      error "check placed: the check passed $what"
    }
    puts "check placed: reported as it must be, $what"
  }
}

set left [unconstrained::endpoints $::env(REPORTS_DIR)/unconstrained.txt]
if {[llength $left]} {
  error "check placed: [llength $left] unconstrained endpoints ([join [lrange $left 0 4] { }])"
}
puts "check placed: no unconstrained endpoint"

# BAD CASES
# Each case breaks this session's constraints for one check and then restores them.
set bad_report $::env(REPORTS_DIR)/unconstrained_bad.txt

# A register with its clock held
set clock_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![unconstrained::held $pin] && ![unconstrained::on_block $pin]} {
    set clock_pin $pin
    break
  }
}
if {$clock_pin eq ""} {
  error "check placed: no register with a running clock for the bad case"
}
set register [get_full_name [$clock_pin instance]]
set_case_analysis 0 $clock_pin
set left [unconstrained::endpoints $bad_report]
unset_case_analysis $clock_pin
unconstrained::require $left "$register/" "the register $register with its clock held"

# A partition with every clock held, and a partition input with its driver disabled
set partition ""
foreach instance [unconstrained::blocks] {
  set clocks [unconstrained::block_clocks $instance]
  set live [unconstrained::running $clocks]
  if {[llength $live] && [llength $live] < [llength $clocks]} {
    set partition $instance
    break
  }
}
if {$partition ne ""} {
  set name [get_full_name $partition]
  foreach clock $live {
    set_case_analysis 0 $clock
  }
  set left [unconstrained::endpoints $bad_report]
  foreach clock $live {
    unset_case_analysis $clock
  }
  unconstrained::require $left "$name/" "the partition $name with every clock held"

  set input ""
  foreach pin [get_pins -of_objects $partition] {
    if {[get_property $pin direction] ne "input" || [unconstrained::held $pin]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength [unconstrained::running [unconstrained::check_clocks $pin]]] && [llength $drivers] == 1} {
      set input $pin
      break
    }
  }
  if {$input eq ""} {
    error "check placed: no partition input driven by a cell for the bad case"
  }
  set driver [$drivers instance]
  set_disable_timing $driver
  set left [unconstrained::endpoints $bad_report]
  unset_disable_timing $driver
  unconstrained::require $left [get_full_name $input] "the input [get_full_name $input] with its driver disabled"
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
