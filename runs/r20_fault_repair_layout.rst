Repair of nine faults at the ports, and a new layout of both levels
===================================================================

Nine faults seen at the engine's ports after the layout of r17 were mended in
the RTL, each with a test that fails on the RTL before its mend and passes
after it (design review, section Faults found after layout). Both levels were
then laid out again from an empty build folder on this RTL, with the flow
unchanged. The figures below come from commit 016d9c6 unless a line says
otherwise. The build took 4 minutes for the partition and 36 minutes for the
top at 8 threads.

Partition
---------

The partition's RTL changed in ``pc_bank_timers``, ``pc_refresh``,
``pc_scheduler`` and ``pc_control``. Synthesis gives 57,923 cells against
56,415 before. Its layout comes out the same whichever top RTL sizes the
floorplan (the three builds of this run gave the same routed database), so
one whole run serves: ``signoff run signoff/hte_channel.toml -j 4 --record``
at a4f12b5, whose partition RTL 016d9c6 leaves unchanged, took 55 minutes
and ended in SIGNOFF PASS.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 870 s
   PASS  bench        17 of 17 items passed, 2199 s
   PASS  drc          3 of 3 items passed, 2646 s
   PASS  gatesim      24 of 24 items passed, 2716 s
   PASS  mutants      2 of 2 items passed, 3249 s
   PASS  sdc          31 of 31 items passed, 3308 s
   SIGNOFF PASS hte_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

================================ ============== ==============
figure                           r18            r20
================================ ============== ==============
setup slack                      34.2 ps        16.4 ps
hold slack                       2.3 ps         7.8 ps
synthesized cells                56,415         57,923
cell area                        11,366 um2     11,405 um2
mutants, all modules             27 of 30       27 of 30
mutants, control logic           15 of 20       14 of 20
coverage, lines and branches     100%, 98.5%    100%, 98.5%
================================ ============== ==============

The figures went to ``runs/signoff.csv``. The bench figures there move as
well, since the sign-off bench now begins four runs with the sweeps (the idle
window starts at 29.2 us) and the longstep run's throughput is 153.4 GB/s
against 152.96.

Top, first layout
-----------------

The first layout of the top (RTL of d906264) did not close. Placement already
read -580 ps, and the worst paths all started at the generator's maintenance
requests: the new test for the end of a maintenance stall (no request open
and every PC's row credits back) fed the row walker's next state, and
synthesis shared its gates with the step control's ``drained`` flag, whose
registers sit at the other end of the centre strip.

.. code-block:: text

   u_core.u_step.drained$_DFF_P_/D                 -556.2 (VIOLATED)
   u_core.u_gen.u_row_walker.pc[6]$_DFFE_PP_/D     -504.2 (VIOLATED)
     from u_core.u_gen.maint_pending[14]$_DFF_P_, through nine slew buffers

Repair after the tree left -174 ps, global routing -165 ps at 244 ends, and
the routed ECO stopped at setup -22.2 ps and hold -42.4 ps with 259 pins at
their limits after some 27,000 hold buffers. The second routed ECO then read
-191.9 ps on DFI read data inputs behind chains of hold buffers. Commit
016d9c6 registers the flag, which delays the resume by one cycle.

Top, second layout
------------------

================================= ================ ================
stage (place-and-route timer)     setup WNS        hold WNS
================================= ================ ================
after the tree and its repair     +30.2 ps         +6.5 ps
global routing and its repair     +4.6 ps          +6.1 ps
routed, before the ECO            +50.2 ps         -176.3 ps
routed ECO, kept round            +2.0 ps          -37.1 ps
second ECO, ports left out        +17.6 ps         +11.1 ps
second ECO check, DFI outputs     -18.5 ps         -44.5 ps
================================= ================ ================

As in r17, the check round reads the DFI outputs against a reference
register of its own choosing, and sign-off's timing of the top is what
judges them (below).

Flat timing (``make flat``) and the target script (``make targets``):

=================== ============ ============ =============
mode, corner        setup WNS    hold WNS     insertion
=================== ============ ============ =============
func_hi, slow       -5.2 ps      +33.8 ps     758.2 ps
func_hi, fast       +241.9 ps    +10.4 ps     520.7 ps
func_lo, slow       +34.3 ps     +33.8 ps     730.1 ps
func_lo, fast       +391.4 ps    +10.4 ps     502.0 ps
scan_shift, slow    +34.3 ps     +23.1 ps
scan_shift, fast    +391.4 ps    +7.0 ps
=================== ============ ============ =============

The flat setup miss lies on the four DFI ``rddata_valid`` inputs of PC 1 that
enable the partitions' read clock gates (-5.2 ps at ``u_ch5``), behind five
hold buffers that the top's repair put there for the hold check that the
partition's view gives that pin. The hold miss of r17 on ``scan_out[0]`` is
gone. The idle ratio (``make idle-ratio``, gate level at TT) is 4.5% of
full load in standard-cell power (322.4 mW in all at full load). Skew is 58.7 ps across the levels and at most 30.1 ps in a partition;
SLVT is 4.05% of the engine; channels are 11.66 um wide.

Top sign-off
------------

A group run on this layout, ``signoff run signoff/sabaean_hte.toml -j 6
--only lock,size,structure,placement,equiv,routing,lvs,crossings,slack,gatesim``:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 46 s
           fail cells: 1.462e+05 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  structure    7 of 7 items passed, 126 s
   PASS  placement    4 of 4 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  crossings    15 of 15 items passed, 2457 s
   PASS  slack        72 of 72 items passed, 3769 s
   PASS  lvs          7 of 7 items passed, 4248 s
   PASS  routing      6 of 6 items passed, 5143 s
   SIGNOFF PARTIAL sabaean_hte (not signed off): 9 passed; open: size

The run took 1 h 26 min beside the top's sign-off bench run, ``make flat``
and ``make idle-ratio``. Its figures: setup slack 5.188 ps, hold slack
7.837 ps.

Worst slack in sign-off's timing reports, in ps:

=========== ========== ========== ========== ========== ========== ==========
mode        setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
=========== ========== ========== ========== ========== ========== ==========
func_hi     +5.2       +185.3     +257.9     +47.0      +25.5      +10.8
func_lo     +60.6      +337.1     +425.4     +47.0      +25.5      +12.4
scan_shift  +90.9      +337.1     +425.4     +29.7      +18.9      +7.8
=========== ========== ========== ========== ========== ========== ==========

Sign-off reads the DFI outputs that the second ECO's check round showed at
-18.5 and -44.5 ps as met. The crossings check has one entry more than in
r19, for the AHB slave's state, which the raw ``hresetn`` now clears.

The sign-off bench on this RTL (``--only lock,design,bench,coverage,mutants
-j 4``): 18 of 18 bench items, coverage 97.6% of lines and 96.1% of
branches, mutants 27 of 30 over all modules and 17 of 20 in control logic.

Not run
-------

- The top's whole sign-off run. With the time-outs doubled it needs more
  than the five hours that remained once the top was laid out, so DRC, the
  constraint audit (sdc, clocks, constrained, exceptions), IR drop, power,
  electrical, parasitics, corners and the record were not run at the top on
  this layout. A group run of macros, parasitics, corners and electrical
  passed macros (11 of 11) and was stopped after 50 minutes with the other
  three unfinished. The rtl check ran on
  its own (``--only lock,rtl -j 2``) and passed 6 of 6 in 1,315 s, where it
  had timed out in r19's whole run.
- The scan shift simulation (``make scan-sim``) did run, and passes all 18
  chains of both levels on this layout.
- The partition's gate-level runs on the merged bench ran in its whole run
  (24 of 24); the top's ran in the group run above.
