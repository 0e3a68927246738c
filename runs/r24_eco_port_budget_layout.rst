Second routed ECO on sign-off's port budgets, and sign-off of both levels
=========================================================================

The build folder of run r23 survived, so this run started from r23's
layouts (RTL of 4ded9c1, top layout of f811b82).

Cause of r23's hold miss
------------------------

Sign-off read hold 2.7 ps short in scan_shift at SS on seven AHB input ends
of r23's top, where the second routed ECO's check had read every hold end
at +2.94 ps or more. The input budgets count from the register nearest the
mean clock arrival, which the constraints pick (``at_mean_arrival``) on the
timing of the moment they are read. Sign-off reads its SPEF first.
``tools/eco_modes.tcl`` read the three modes' constraints before the SPEF,
so the register was picked on timing without wires. Timed on r23's final
database and SPEF in a ``laypnr`` session of its own (4 threads), the same
end read:

.. code-block:: text

   constraints read            budget counts from   ahb_haddr[0] to u_ahb_slave.access_addr[0], scan_shift, SS
   before the SPEF (r23 flow)  648.0 ps             +4.64 ps
   after the SPEF              636.7 ps             -6.68 ps
   sign-off, run r23           636.5 ps             -2.71 ps

The rest of the gap to sign-off is the capture clock: ``laypnr``'s timer
puts the ``hclk`` flop's clock pin 3.6 ps later (731.8 against 728.2 ps).
Setup read the same in both orders (+4.33 ps in func_hi).

e6dd8e9 reads the SPEF, then the three modes' constraints, then the SPEF
again for the constraints' loads, in the second ECO and its check round.

Top layout (e6dd8e9)
--------------------

``make final-sabaean_hte`` at e6dd8e9 ran the top again from global
routing (8 threads, 04:49 to 05:17), as the routing key holds the ECO's
scripts. Global and detailed routing and the first routed ECO came out as
in r23 (first ECO: +9.0 ps setup, +10.0 ps hold). The second ECO read hold
-7.11 ps, put 678 delay buffers before 677 hold ends (346 in r23) and found
no hold buffer to take out for setup (``tools/eco_trim.tcl``); its check on
sign-off's extraction read:

.. code-block:: text

   worst slack max 4.56    tns max 0.00
   worst slack min 3.07    tns min 0.00

``make flat`` reads as in r23, but for func_hi setup at FF (+259.7 against
+260.4 ps): setup +7.7 ps in func_hi at SS, hold +10.7 ps (func) and
+5.1 ps (scan_shift) at FF, insertion 755.7 and 743.8 ps at SS, 520.1 and
509.7 ps at FF, skew 58.0 and 57.3 ps at SS. ``make targets`` passes 18 of
20 (insertion at SS); SLVT is 4.32% of the engine and 7.90% of the top's own
cells.

Partition sign-off
------------------

The partition's clock tree and routing stages ran again at the end of
r23's session, under e1b25ad's keys, after its sign-off. Its final DEF is
the same, byte for byte, as the one signed off in r23; record by record,
its GDS differs only in the dates of the library and of its 256 cells. ``signoff run
signoff/hte_channel.toml -j 4 --record`` on that GDS ends in SIGNOFF PASS in
73 minutes, and writes the figures of ``runs/signoff.csv`` with the values
it holds (setup 16.4 ps, hold 7.8 ps).

Top sign-off
------------

No whole run of the top can end within a session (``signoff/pending``,
'tool:' rows), so the checks ran in groups, each with an ``--out`` of its
own, on this layout and its RTL (4ded9c1):

.. code-block:: text

   --only parasitics,corners,slack,electrical -j 6
   PASS  parasitics   3 of 3 items passed, 3845 s
   PASS  electrical   19 of 19 items passed, 3846 s
   FAIL  slack        72 of 73 items passed, 3856 s
           fail pending/*: nothing fails under the pending row sabaean_hte:slack: remove the row
   PASS  corners      14 of 14 items passed, 3858 s
   figures: period_ns=0.909 setup_slack_ns=0.004548 hold_slack_ns=0.002773

   worst slack of each timing session, ns:
   func_hi/SS setup 0.0045 hold 0.0477     func_lo/SS setup 0.0983 hold 0.0477
   func_hi/TT setup 0.2000 hold 0.0235     func_lo/TT setup 0.3256 hold 0.0230
   func_hi/FF setup 0.2749 hold 0.0028     func_lo/FF setup 0.4397 hold 0.0065
   scan_shift/SS setup 0.0983 hold 0.0085
   scan_shift/TT setup 0.3256 hold 0.0123
   scan_shift/FF setup 0.4397 hold 0.0042

   --only levels -j 1
   PASS  levels       1 of 1 items passed, 39 s

   --only lock,design,bench,coverage,mutants,size -j 4
   PASS  lock, design, bench (18 of 18), coverage (97.5% lines, 96.0% branches),
         mutants (27 of 30, 17 of 20; the six survivors of r21 to r23)
   OPEN  size  1.4612e+05 cells (at most 45000), as listed

   --only structure,placement,equiv,grid,macros,crossings,routing,antenna,frozen,lvs,power,ir,rtl,gatesim,drc -j 4
   PASS  structure    7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  grid         7 of 7 items passed, 304 s
   PASS  placement    4 of 4 items passed, 949 s
   PASS  gatesim      24 of 24 items passed, 1507 s
   PASS  crossings    15 of 15 items passed, 2002 s
   PASS  rtl          6 of 6 items passed, 2589 s
   PASS  power        6 of 6 items passed, 2662 s
   PASS  lvs          7 of 7 items passed, 3110 s
   PASS  macros       11 of 11 items passed, 3274 s
   PASS  ir           2 of 2 items passed, 4226 s
   PASS  routing      6 of 6 items passed, 5733 s
   PASS  drc          3 of 3 items passed, 9212 s
           note: the deck ran on 504 of the die's 2520 windows
   figures: die_area_um2=2.4099e+05 cell_area_um2=37879 wire_length_um=1.8084e+06 power_mw=257.44

Every timing item passes; the one failed item is the pending row of r23's
hold miss, which this commit removes. The worst hold is now +2.8 ps, DFI read
data inputs into ``u_ch0`` in func_hi at FF; scan_shift at SS holds +8.5 ps
(``ahb_hwdata`` into ``u_bridge.request_wdata``).

Every check of the top that ran passes but size, which stays open as
listed. The constraint audit (sdc, clocks, constrained, exceptions) was
started once more on this layout (``--only`` those four, -j 4) and stopped
after 26 minutes, while it was still writing its timing sessions, so that
the layout group's DRC could finish within the session; it judged no port,
and its rows stay as they were. ``make picture`` drew the new layout picture.

Still open: the top's size, the insertion delay at SS, and the audit and the
top's whole-run verdict ('tool:' rows of ``signoff/pending``).
