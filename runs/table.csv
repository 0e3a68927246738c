run,level,stage reached,WNS,TNS,hold,overflow,DRC count,area
r01_partition_first_place,hte_channel,placement,0.000,0.000,not timed,0.098,not routed,12101 um2 cells in 423.36 x 49.68 um
r02_partition_second_place,hte_channel,placement,-0.020,-0.020,not timed,0.098,not routed,12055 um2 cells in 422.93 x 49.68 um
r03_top_unconstrained,sabaean_hte,global placement (stopped),,,not timed,,not routed,27581 um2 cells and scan in 1766.0 x 163.1 um
r04_top_placed,sabaean_hte,placement,-1.845,-5310.000,not timed,0.100,not routed,215197 um2 with macros in 1766.0 x 163.1 um
r05_top_regions,sabaean_hte,global placement (stopped),,,not timed,0.100,not routed,final HPWL 112117000 um against 2247000 um without regions
r06_partition_committed_rtl,hte_channel,placement,0.000,0.000,not timed,0.099,not routed,11733 um2 cells in 412.99 x 49.68 um
r07_top_west_region,sabaean_hte,placement,-1.667,-2799.044,not timed,0.097,not routed,die 1726.3 x 163.1 um
r08_partition_outline,hte_channel,placement,-0.005,-0.009,not timed,0.099,not routed,11710 um2 cells in 249.70 x 81.54 um
r09_top_outline,sabaean_hte,placement,-1.312,-754.513,not timed,0.096,not routed,die 1073.1 x 238.1 um (4.51:1)
r10_top_hub_regions,sabaean_hte,placement,-2.622,-1570.218,not timed,0.098,not routed,die 1073.1 x 238.1 um with one region per column hub
r11_top_placement_gate,sabaean_hte,placement,-0.819,-228.898,not timed,0.097,not routed,die 1024.7 x 226.8 um (4.52:1) with 32 bank timers
r12_targets,both levels flat,routing,-0.387,-360.075,-0.306,not checked,not checked,die 1033.3 x 230.0 um with the partition at 63.0% of its core
r13_first_routed,both levels,routing and GDS,-0.419,-446.192,see record,34628 at global route,534 after detailed route (top),die 1033.3 x 230.0 um; partition sign-off FAIL on slack alone
r15_top_rtl_timing,sabaean_hte,global routing,0.002,0.000,0.005,510 tracks over capacity,not routed,die 1024.7 x 228.4 um; flow of 5b220c7 with this top RTL
r14_first_full_pass,both levels,GDS and whole sign-off,-0.340 flat top (partition +0.078),-57.329 flat top,-0.565 flat top scan_shift (partition +0.004),131 before detailed route (top),0 router markers at both levels,die 1031.6 x 229.5 um; partition sign-off FAIL on mutants and record; top run killed for memory
r16_second_full_pass,both levels,GDS; whole sign-off of the partition; timing group of the top,+0.002 flat top (partition +0.034),0.000 flat top,-0.016 flat top func_hi FF (partition +0.002),1274 tracks over at global route (top),0 router markers at both levels,die 1038.5 x 230.0 um; partition sign-off FAIL on mutants and the stale record row; RTL of 6e68935
r17_signoff_parasitics_eco,sabaean_hte,second routed ECO on sign-off's parasitics; top whole sign-off stopped at DRC,+0.0069 sign-off func_hi SS (+0.0014 flat),0.000,+0.0031 sign-off scan_shift FF (flat -0.0156 on scan_out[0]),0 overflow in the ECO's incremental route,0 router violations after the ECO's route,die 1038.5 x 230.0 um; 1766 delay buffers and 9 resized cells; gatesim FAIL on a partition RTL assertion before reset; RTL of 6e68935
r18_rebuild_signoff,both levels,rebuild to GDS from an empty build folder; whole sign-off of both levels,+0.0069 sign-off func_hi SS (partition +0.034),0.000,+0.0041 sign-off func_hi FF (partition +0.002),0 overflow in the ECO's incremental route,0 router violations; top DRC deck not finished (210 of 500 windows),die 1038.5 x 230.0 um; layout of r17 again; partition SIGNOFF PASS; top run stopped after 3 h 11 min
r19_top_whole_run,sabaean_hte,whole sign-off of the top on r18's build; sweeps folded into the sign-off bench,+0.0069 sign-off func_hi SS,0.000,+0.0031 sign-off scan_shift FF,0 overflow in the ECO's incremental route,0 router violations; DRC deck passed on 500 windows,die 1038.5 x 230.0 um; top SIGNOFF FAIL on time-outs of rtl and the constraint audit; routing LVS DRC and levels pass
r20_fault_repair_layout,both levels,rebuild to GDS from an empty build folder after nine RTL mends; whole sign-off of the partition; group run of the top,+0.0052 sign-off func_hi SS (partition +0.016; flat -0.0052),0.000,+0.0078 sign-off scan_shift FF (partition +0.008),0 overflow in the second ECO's routing of its edits,0 router violations in the second ECO,die 1040.3 x 231.7 um; partition SIGNOFF PASS; top group run passes slack gatesim crossings and LVS; RTL of 016d9c6
r21_top_whole_run,sabaean_hte,whole sign-off of the top on r20's build stopped in the constraint audit; grid IR power routing in a group run,+0.0052 sign-off func_hi SS,0.000,+0.0078 sign-off scan_shift FF,0 overflow (layout of r20),DRC deck passed on 504 windows,die 1040.3 x 231.7 um; no verdict; all checks reached pass but size (open); audit about 9 h a mode
r22_bridge_priming_layout,both levels,new top layout after the bridge and priming mends; whole sign-off of the partition; group run of the top stopped in its timing checks,-0.1092 sign-off func_hi SS (partition +0.016; flat -0.1049),-2.753 sign-off func_hi SS,+0.0150 sign-off func_hi FF (partition +0.008),0 overflow in the second ECO's routing of its edits,DRC deck passed on 504 windows,die 1040.3 x 231.7 um; partition SIGNOFF PASS; top setup missed; RTL of 187964c
r23_bridge_reset_scan_clock_layout,both levels,bridge mend; three top layouts (reset gate drawn west; hold buffers for scan capture; scan clock delayed at the partitions); whole sign-off of the partition; group runs of the top,+0.0043 sign-off func_hi SS (partition +0.016; flat +0.0077),0.000,-0.0027 sign-off scan_shift SS on five AHB inputs (+0.0010 func_hi FF; partition +0.008),0 overflow in the second ECO's routing of its edits,not judged on the final top layout,die 1040.3 x 231.7 um; partition SIGNOFF PASS; top hold missed by 2.7 ps; layout of f811b82 on RTL of 4ded9c1
r24_eco_port_budget_layout,both levels,second routed ECO reads the SPEF before the constraints; top routed again from global routing; whole sign-off of the partition; group runs of the top,+0.0045 sign-off func_hi SS (partition +0.016; flat +0.0077),0.000,+0.0028 sign-off func_hi FF (+0.0085 scan_shift SS; partition +0.008),0 overflow in the second ECO's routing of its edits,DRC deck passed on 504 windows,die 1040.3 x 231.7 um; partition SIGNOFF PASS; every top check run passes but size; layout of e6dd8e9 on RTL of 4ded9c1
