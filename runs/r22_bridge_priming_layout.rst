Repair of the bridge's reset handshake and the priming pause, and a new layout of the top
=========================================================================================

Two changes to the top's RTL, each with a test that fails before it and
passes after it:

- 326e95a: the bridge's request phase is cleared only under a channel reset,
  and the channel side takes it over only after ``blocked_taken`` has come
  back. The bridge's unit bench (96 timings of ``hresetn`` 0 to 12 ns after
  ``rst_n``) counts 55 replays on the bridge before it and none after it.
- 187964c: a maintenance pause that meets the priming sends at most four
  addresses (``PRIMED_ADDRESSES``). The top core unit bench counts 16
  addresses in one such pause on the generator before it and 4 after it. The
  plan derives the stall of such a pause within S.

``make unit``, ``make regress`` (``shared``, ``staggered``, ``starve``),
``make reset-sim`` and ``make binswitch`` pass on 187964c.

Layout
------

``make final-sabaean_hte`` ran at 8 threads on 187964c, from the build
folder of r20. The top's new netlist sizes the partition's floorplan, so the
partition's stages ran again; they took 4 minutes and gave the same layout
(its whole run below reads every figure of ``runs/signoff.csv`` again, and
the file is unchanged). The top took 37 minutes (15:41 to 16:18).

The top did not close. The place-and-route timer read about +1 ps after the
first routed ECO, but the second ECO, which times the routed top on the
extraction that sign-off uses, read -109.9 ps in func_hi at SS and could not
repair it (62 ends; setup -93.7 ps after its edits on estimated wires, hold
+7.4 ps).

.. code-block:: text

   u_core.u_gen.u_planner.window_count[6]$_DFF_P_/D    -109.89 (VIOLATED)
   dfi5_pc0_row_valid (output)                         -106.87 (VIOLATED)
   dfi1_pc0_row_valid (output)                         -106.59 (VIOLATED)
   dfi6_pc0_col_valid (output)                         -105.49 (VIOLATED)

The worst path runs from ``opened_ahead[0]`` at x = 733 um to
``window_count[6]`` at x = 570 um through 14 repeaters. Its capture clock
arrives at 638.8 ps against 745.5 ps at the launch; on r20's layout the
same flop was clocked at 723.3 ps and its setup slack was +59.3 ps
(sign-off's timing report of r21). ``make flat`` reads the same ends:

=================== ============ ============ =============
mode, corner        setup WNS    hold WNS     insertion
=================== ============ ============ =============
func_hi, slow       -104.9 ps    +33.8 ps     742.8 ps
func_hi, fast       +207.7 ps    +13.0 ps     518.5 ps
func_lo, slow       +33.2 ps     +33.8 ps     717.8 ps
func_lo, fast       +400.5 ps    +13.0 ps     499.1 ps
scan_shift, slow    +93.6 ps     +20.7 ps
scan_shift, fast    +433.4 ps    +7.0 ps
=================== ============ ============ =============

Skew among the top's own registers is 48.0 ps in func_hi at the slow corner
against 21.5 ps in r20, 59.6 ps across the levels and at most 27.4 ps in a
partition. ``make targets`` passes 18 of 20; the misses are the insertion
delay at the slow corner, as before. The report lists each group's worst
ends only, so it does not show the slack of r20's -5.2 ps ends on the
``rddata_valid`` inputs.

No second attempt at this layout fitted into the session: a new top build
takes 37 minutes and the top's sign-off group more than two hours. The next
layout needs the top's tree balanced again between the generator's and the
hubs' registers and the partitions' clock pins.

Partition sign-off
------------------

``signoff run signoff/hte_channel.toml -j 4 --record`` on the partition GDS
of this build (written at 15:44, the run started at 15:53) ends in SIGNOFF
PASS in 60 minutes. It wrote the 23 figures of ``runs/signoff.csv`` with the
same values as r20, so the file is unchanged.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1175 s
   PASS  bench        17 of 17 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 2644 s
   PASS  gatesim      24 of 24 items passed, 2942 s
   PASS  mutants      2 of 2 items passed, 3439 s
   PASS  sdc          31 of 31 items passed, 3578 s
   SIGNOFF PASS hte_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The constraint audit, tried again
---------------------------------

Before the build, ``signoff run signoff/sabaean_hte.toml --only sdc -j 4``
ran on r20's layout in a folder of its own. Its nine timing sessions took 54
minutes. The audit then ran the func_hi and func_lo sessions side by side,
which the whole run of r21 had run one after another. After 82 minutes the
func_lo session had judged 1,552 of the top's 11,036 ports (the
``before-port`` records of its table), about 19 a minute, as in r21. A mode
still needs about 9 hours against the 2 hours that ``patience = 6`` gives,
so the 'tool:' rows stay, and the run was stopped to free the machine for
the build.

Top sign-off
------------

A group run on this layout, every check but the constraint audit
(``signoff run signoff/sabaean_hte.toml -j 8 --only
lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults``),
ran from 17:28 beside ``make flat`` and ``make targets``, with up to 31 GB
swapped out. It was stopped after 2 h 32 min, so as to land, with the timing
sessions of func_hi at TT and scan_shift at FF and the checks behind them
(parasitics, electrical, slack, corners, macros, routing, power, IR, levels
and goals) unfinished:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 48 s
           fail cells: 1.4616e+05 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  design       14 of 14 items passed, 112 s
   PASS  structure    7 of 7 items passed, 169 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  bench        18 of 18 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  grid         7 of 7 items passed, 442 s
   PASS  crossings    15 of 15 items passed, 1219 s
   PASS  gatesim      24 of 24 items passed, 4052 s
   PASS  mutants      2 of 2 items passed, 4580 s
   PASS  rtl          6 of 6 items passed, 5108 s
   PASS  lvs          7 of 7 items passed, 7704 s
   PASS  drc          3 of 3 items passed, 8126 s

Crossings pass with the bridge's new echo source. The seven timing sessions
that ended give, as worst slack in ps:

=========== ========== ========== ========== ========== ========== ==========
mode        setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
=========== ========== ========== ========== ========== ========== ==========
func_hi     -109.2                +221.9     +49.0                 +15.0
func_lo     +43.6      +324.8     +418.3     +49.0      +26.8      +15.0
scan_shift  +199.5     +363.9                +20.7      +13.0
=========== ========== ========== ========== ========== ========== ==========

In func_hi at SS 90 register ends fail (-2.75 ns in all); the worst are
``window_count[6]`` (-109.2 ps), the hub's ``ready_at_pin[1]`` and
``drained_at_pin[1]`` (-92.9 and -87.1 ps) and ``emit_blocked``. The slack
check would fail on this layout.
