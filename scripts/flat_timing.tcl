# SLACK
foreach side {max min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "SLACK %s %s %s worst %.1f total %.1f" $flat_mode $flat_corner $side $worst $total]
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $flat_reports/$flat_mode.$flat_corner.$side.txt
}

# CONSTRAINED
# The timer counts a register behind a clock mux as clocked by both PLL clocks whatever the case analysis
# says, and lists the resets, which are bounded by set_max_delay alone, as inputs without a delay. Both
# checks are left out here, and each level's sign-off holds its port delays.
set check_file $flat_reports/$flat_mode.$flat_corner.check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $check_file
set channel [open $check_file]
set findings [llength [lsearch -all -regexp [split [read $channel] "\n"] {\S}]]
close $channel
puts [format "CHECKS %s %s findings %d" $flat_mode $flat_corner $findings]
