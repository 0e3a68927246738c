Second full pass: the frozen RTL and the top's routed ECO
=========================================================

This pass built the RTL of 6e68935, the commit at which the RTL is frozen:
the top changes of r15, and the channel hold and reset taken again beside the
step controller and the channel register block, which the top's sign-off
timing of r14 had asked for (-354.8 ps and -332.5 ps at the slow corner in
func_hi). ``make final-sabaean_hte`` took both levels from synthesis to GDS
in 23 minutes on 8 threads. A top RTL change moves the partition's floorplan
key, so the partition was built again from its floorplan as well.

Partition
---------

The whole ``signoff run`` (``-j 3 --record``, 110 minutes) passed every check
but mutants, which stays open, and record, which failed only because its
pending row had become stale. The row went, and ``runs/signoff.csv`` now holds
the partition's figures.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2550 s
   PASS  electrical   19 of 19 items passed, 2546 s
   PASS  drc          3 of 3 items passed, 4250 s
   PASS  gatesim      24 of 24 items passed, 4158 s
   OPEN  mutants      1 of 2 items passed, 5329 s
           fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row hte_channel:record: remove the row
   SIGNOFF FAIL hte_channel (not signed off): 25 passed; failed: record; open: mutants

=========================== ==========================
figure                      value
=========================== ==========================
setup slack, worst          +34.2 ps (func_hi, SS)
hold slack, worst           +2.3 ps (scan_shift, FF)
synthesized cells           56,415
placed cells                70,117
die                         241.1 x 75.6 um
power in the workload       12.9 mW
IR drop                     0.62%
=========================== ==========================

Setup slack fell from 77.9 ps in r14 to 34.2 ps with the same partition RTL:
the partition's floorplan was made again from the new top's size, which moves
its pins and its placement.

Top
---

The first build of this RTL went from detailed routing to its fill cells, as
the flow of 6e68935 does at the top. Flat timing of that layout
(``make flat``) gave setup -20.9 ps at the slow corner in func_hi and scan_shift
hold -241.3 ps, the latter on chain links from the hclk flops (on scan_clk
through the test bypass) to the core's flops.

The 20 worst scan_shift hold paths of r14 had all started at ``scan_en``,
which the flat script timed as data from the port because it leaves the case
analysis on ``scan_en`` out (the timer passes no edge through a clock gate
whose test enable is held). Both levels hold ``scan_en`` high through the
shift, so e154f9b takes it out of the flat hold check, as ``test_mode`` was.

The routed ECO, which had not converged at the top in r14, closed this
layout in 25 minutes: setup went from -20.7 ps to +0.19 ps and hold from
-231.7 ps to -12.5 ps, the rest on DFI write enables that it could not mend.
Flat timing then met everywhere but hold at the fast corner, -7.6 ps on
``scan_out[0]`` in func_hi, and insertion at the slow corner.

=================== ================= ================ ================
mode, corner        setup WNS         hold WNS         insertion
=================== ================= ================ ================
func_hi, slow       +1.0 ps           +33.5 ps         759.7 ps
func_hi, fast       +235.1 ps         -7.6 ps          526.4 ps
func_lo, slow       +108.9 ps         +33.5 ps         752.0 ps
func_lo, fast       +414.4 ps         +0.1 ps          525.0 ps
scan_shift, slow    +108.9 ps         +19.3 ps
scan_shift, fast    +414.4 ps         +3.6 ps
=================== ================= ================ ================

Skew across partitions and top was 85.4 ps (func_hi) and 77.4 ps (func_lo)
against 100, and at most 35.7 ps inside a partition against 80.

Sign-off's timing group on that layout (``--only timing``, ``-j 2``) found
three things that the ECO had not seen:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 4246 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hclk
   FAIL  slack        70 of 72 items passed, 4260 s
           fail setup/func_hi/SS: -0.011943 ns (at least 0), u_ch0/cfg_ack to u_core.g_hub[0].u_hub.cfg_done[0]$_DFF_P_/D; 3 of 53527 endpoints miss
           fail hold/scan_shift/FF: -0.001722 ns (at least 0), u_ch5/fail_pc1_seq[2] to u_core.g_hub[1].u_hub.g_pc[3].u_bitmap.u_merge.rec_seq[2]$_DFFE_PP_/D; 6 of 99901 endpoints miss

Sign-off's extraction read the worst paths about 12 ps slower than the ECO's,
so the ECO now aims for 20 ps of setup and 10 ps of hold at the top, and the
flow buffers the hclk port ahead of the test bypass mux (3f5b2ad). The group's
audit of the constraints had not finished after 90 minutes and was stopped
when the layout changed.

Final layout of this pass
-------------------------

``make final-sabaean_hte`` on 3f5b2ad rebuilt the partition from its clock
tree (the same layout, since its inputs did not change) and the top from its
clock tree, in 61 minutes. The hclk buffer moved the top's placement enough
that global routing ended further off than before, and the ECO, aiming for
20 ps, kept its second round:

========================================= ===================================
stage                                     figure
========================================= ===================================
after the tree and its repair             setup -27.5 ps at 8 endpoints, 1,386 hold buffers
global routing, after repair              setup -104.6 ps at 70 endpoints, 26,491 hold buffers
detailed routing                          setup -52.1 ps, hold -233.2 ps (the ECO's extraction)
routed ECO, round 2 of 5 kept             setup +0.06 ps, hold -20.8 ps on DFI outputs
========================================= ===================================

Flat timing of the final layout (``make flat``):

=================== ================= ================ ================
mode, corner        setup WNS         hold WNS         insertion
=================== ================= ================ ================
func_hi, slow       +2.1 ps           +28.9 ps         756.9 ps
func_hi, fast       +244.0 ps         -15.6 ps         523.5 ps
func_lo, slow       +58.4 ps          +33.5 ps         755.5 ps
func_lo, fast       +406.6 ps         -12.3 ps         528.4 ps
scan_shift, slow    +58.4 ps          +19.1 ps
scan_shift, fast    +406.6 ps         -5.6 ps
=================== ================= ================ ================

The fast-corner hold misses in the functional modes are the same
``scan_out[0]`` path as before, from a hub register through three buffers to
the port, which the functional constraints budget at 0 from the mean clock
arrival; flat timing takes that arrival from a partition register's clock
pin. The scan_shift miss runs from ``u_ch1`` fail lanes into hub 1's merge
buffer. Skew was 84.0 and 79.1 ps across levels and at most 35.7 ps in a
partition. ``make targets`` passed 18 of 20, failing insertion at the slow
corner in both modes as before.

The placed-design check and the scan chain trace had stopped chain 0 of the
partition after 192 flops, at a CKINVDCx20 that the partition's ECO put on a
chain link; both now follow clock inverters too (db482fe and a0057e7). The
scan shift simulation on the final databases (``make scan-sim`` with
``*_SCAN_DB`` set to each level's ``6_final.odb``) then shifted all 18 chains
clean: 7,748 and 7,747 flops a partition chain, and 10,646 to 10,648 a top
chain.

Sign-off's timing group on the final layout (``--only timing``, ``-j 3``,
82 minutes to the slack check):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 4913 s
   FAIL  slack        69 of 72 items passed, 4924 s
           fail setup/func_hi/SS: -0.01346 ns (at least 0), u_core.u_regs.addr[6]$_DFFE_PP_/QN to u_core.u_regs.bus_rdata[2]$_DFFE_PP_/D; 3 of 53527 endpoints miss, by 0.02087 ns in all
           fail hold/func_hi/FF: -0.003355 ns (at least 0), dfi1_pc1_rddata[317] to u_ch1/dfi_pc1_rddata[317]; 1003 of 53471 endpoints miss, by 1.745 ns in all
           fail hold/scan_shift/FF: -0.003762 ns (at least 0), u_ch1/fail_pc1_lanes[34] to u_core.g_hub[1].u_hub.g_pc[1].u_bitmap.u_merge.rec_lanes[34]$_DFFE_PP_/D; 3 of 99901 endpoints miss, by 0.004034 ns in all

The hclk buffer cured the port check. The ECO's kept round read setup at
+0.06 ps where sign-off reads -13.5 ps, and it missed its own hold aim on DFI
outputs, which sign-off does not flag; the DFI read data inputs that sign-off
finds 3.4 ps short at the fast corner were met in the first layout
(+1.9 ps). The constraint audit of the group (clocks, sdc, exceptions) was
stopped unfinished at the end of the session, and the layout, bench and
function groups were not run on this layout. The next step is a second ECO
stage on the routed database, timed on sign-off's own parasitics.
