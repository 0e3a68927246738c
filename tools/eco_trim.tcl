# HOLD BUFFERS ON SETUP MISSES
# The first routed ECO mends hold in all three modes at once, and on the top it pads the partitions' outputs
# into the hubs' registers for the capture of scan_shift, where the partitions' registers are clocked well
# before the top's. A string of such buffers can hold more than the worst hold path through it needs, and on
# run r23's first layout of 10e50ee one string cost cfg_answer 58 ps of setup in func_hi while its hold
# through the longest branch had 79 ps to spare. This procedure walks each path that misses setup and takes
# out a hold buffer (named hold* or eco_hold* by the repairs) wherever the worst hold slack through it, over
# the fast scene of every mode, stays at or above the margin without the buffer's own delay there.
#   setup_margin   setup slack, in ps, below which a path is walked
#   hold_margin    hold slack, in ps, that every path through a removed buffer keeps
#   slow_scenes    scenes whose setup is walked
#   fast_scenes    scenes whose hold is kept
# Returns the number of buffers removed.
proc eco_trim_hold_buffers {setup_margin hold_margin slow_scenes fast_scenes} {
  set removed 0
  # Names only: the edits below delete pins, which leaves path objects found before them dangling.
  set endpoints {}
  foreach end [find_timing_paths -path_delay max -scenes $slow_scenes -slack_max $setup_margin \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    if {$name ni $endpoints} { lappend endpoints $name }
  }
  foreach endpoint $endpoints {
    set paths [find_timing_paths -path_delay max -scenes $slow_scenes -to [get_pins $endpoint] \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $setup_margin} continue
    set buffers {}
    foreach point [lreverse [get_property [lindex $paths 0] points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      set name [get_full_name $inst]
      if {[regexp {^(eco_)?hold[0-9]+$} $name] && [string match BUF* [get_property $inst ref_name]]} {
        lappend buffers $name
      }
    }
    foreach name $buffers {
      # Worst hold slack through the buffer, and the buffer's delay on that path.
      set worst ""
      set delay 0.0
      foreach path [find_timing_paths -path_delay min -scenes $fast_scenes -through [get_pins $name/Y] \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst ne "" && $slack >= $worst} continue
        set worst $slack
        set arrival_in ""
        foreach hold_point [get_property $path points] {
          set hold_pin [get_full_name [get_property $hold_point pin]]
          if {$hold_pin eq "$name/A"} { set arrival_in [get_property $hold_point arrival] }
          if {$hold_pin eq "$name/Y" && $arrival_in ne ""} {
            set delay [expr {[get_property $hold_point arrival] - $arrival_in}]
          }
        }
      }
      if {$worst eq "" || $delay <= 0.0 || $worst - $delay < $hold_margin} continue
      remove_buffers [get_cells $name]
      incr removed
      set now [find_timing_paths -path_delay max -scenes $slow_scenes -to [get_pins $endpoint] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $now] == 0 || [get_property [lindex $now 0] slack] >= $setup_margin} break
    }
  }
  puts "eco_trim: [llength $endpoints] setup ends under $setup_margin ps, removed $removed hold buffers"
  return $removed
}
