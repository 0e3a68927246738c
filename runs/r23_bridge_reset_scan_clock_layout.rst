Bridge mend for a second channel reset, three top layouts and a delayed scan clock at the partitions
=====================================================================================================

The machine was new, so both levels were built again from the repository
(``make final-sabaean_hte``, 8 threads). The partition took 4 minutes from
synthesis to its views; each top build below ran from the stage that its
change touched.

RTL and documents
-----------------

- 23e7bb3: the interface, the plan and the design review say that only a
  SID_BASE write that changes its value makes the banks due for RFMpb.
- 4ded9c1: the bridge's channel side leaves its drain only on an echo of
  the present block. The ``hclk`` side sees ``rst_n`` through a reset
  synchronizer of its own (``u_channel_hreset_sync``), which holds
  ``blocked_taken`` at 0 from the reset's fall until two ``hclk`` edges after
  its rise; the channel side needs the echo read low since its reset before
  it takes a high one. The bridge's unit bench gains 11,286 trials of a
  second ``rst_n`` (0.3 to 3 ns, 2 to 16 ns after the release of ``rst_n``
  alone, of the engine reset, or of ``rst_n`` with ``hresetn`` between) met
  with a write 0 to 16 ns after the release, in both bins:

  .. code-block:: text

     bridge before 4ded9c1 (port added only)
     second reset after             rst_n: 100 faults of 1881 in clk_hi, 89 of 1881 in clk_lo
     second reset after  the engine reset: 137 faults of 1881 in clk_hi, 120 of 1881 in clk_lo
     second reset after rst_n and hresetn: 1 faults of 1881 in clk_hi, 1 of 1881 in clk_lo
     448 of 11286 second resets after a release let a write answered ERROR be carried out, or a write more than once

     bridge of 4ded9c1
     0 of 11286 second resets after a release let a write answered ERROR be carried out, or a write more than once

  ``make unit``, ``make regress`` (``shared``, ``staggered``, ``starve``),
  ``make reset-sim`` and ``make binswitch`` pass on 4ded9c1.

Top layout 1 (RTL of 4ded9c1)
-----------------------------

Global placement read -1.35 ns (TNS -57.8 ns), the clock tree stage -519 ps
after its repair and the first routed ECO -545 ps. The worst path ran from
the step control's ``state[0]`` at x = 517 um to its ``settle_count`` at
x = 459 um through two gates at x = 37 um (``u_step._195_`` and
``_257_``), which join the channel reset with the state. Timing-driven
placement had drawn them to the channel reset synchronizer in the west
strip. The build was stopped in its second ECO.

10e50ee holds the synchronizer in a region beside the top's clock mux at
the die centre, whose free-running output clocks it, and puts the new
``hclk`` synchronizer of ``rst_n`` in the west strip.

Top layout 2 (10e50ee)
----------------------

Global placement read -274 ps (TNS -4.2 ns), the clock tree stage ended at
+61.3 ps setup and +5.3 ps hold, and the first routed ECO (laypnr's
extraction) at -0.7 ps setup and -49.6 ps hold. The second routed ECO put
7,122 delay buffers before 5,425 hold ends, and its check on sign-off's
extraction read:

.. code-block:: text

   worst slack max -58.19   tns max -7710.41
   worst slack min -62.61   tns min -26077.41
   u_core.g_hub[3].u_hub.cfg_answer[13]$_DFFE_PP_/D   -58.19 (VIOLATED)   func_hi, slow
   dfi0_pc1_wrdata[119] (output)                      -14.15 (VIOLATED)   func_hi, slow
   dfi0_pc0_col_valid (output)                        -62.61 (VIOLATED)   scan_shift, fast

The worst path runs from ``u_ch7/cfg_rdata[13]`` (launched at 1126 ps)
through ten hold buffers of the first ECO and two of the second (about
460 ps at SS) into ``cfg_answer[13]``. In func_hi that path has 292 ps of
hold to spare; the buffers serve scan_shift, where the D input is timed as
the capture of the scan test: there the partitions' ``scan_clk`` pins are
reached at 241 ps (FF) and the hub register at 602 ps, against 319 and
564 ps for ``clk_hi``. At this layout's clock tree, 6,961 ends from the
partitions into the top missed hold in scan_shift on estimated wires (worst
-106 ps), and none in func_hi.

``make flat`` on this layout: func_hi setup -57.4 ps at the slow corner
(TNS -675.3 ps), hold met in every mode (+9.2 ps func_hi and func_lo, +6.3 ps
scan_shift at FF), insertion 760.3 and 744.5 ps at SS and 529.2 and
509.3 ps at FF, skew across levels 59.0 ps. ``make targets`` passed 18 of
20 (insertion at SS).

A group run of sign-off on this layout (``--only`` the layout checks, -j 8)
passed structure, placement, equivalence, grid, gate-level runs (24 of 24)
and rtl before it was stopped for the next layout. The RTL checks (``--only
lock,design,bench,coverage,mutants,size``) hold for every layout of this
RTL: bench 18 of 18, coverage 97.5% of lines and 96.0% of branches, mutants
27 of 30 and 17 of 20 (survivors as the design review lists them), size
open at 1.4612e+05 cells.

Two changes to the flow followed:

- 979d668, ``tools/eco_trim.tcl``: before the second ECO sizes, a hold
  buffer on a path that misses setup goes where the worst hold slack
  through it, over the fast scene of every mode, stays at the margin
  without it. On a copy of this layout's routed database and SPEF it removed
  73 buffers on 61 ends and took the worst setup from -58.2 to -34.1 ps;
  sizing then gained nothing. Run in the stage itself (build of e1b25ad)
  it found only seven ends under the margin, because the setup misses come
  from the second ECO's own hold buffers, so that build's layout equals this
  one in every figure above.
- e1b25ad: the clock tree's and routing's keys hold each level's
  constraint files, so a change to a mode's constraints redoes them.

Scan clock delay at the partitions
----------------------------------

The PLL clocks reach the top's mux through a five-stage delay chain, so
that the top's registers are clocked about as late as the partitions'. The
scan clock had none. ``SCAN_PARTITION_DELAY_STAGES`` puts a chain of BUFx2
beside each partition's ``scan_clk`` pin, which the tree builder then
balances with the top's scan leg. Judged at the clock tree, with every
mode's hold counted on estimated wires:

============================ ================ ================
chain                        partitions to    top and ports to
                             top, scan_shift  partitions,
                                              scan_shift
============================ ================ ================
none (layout 2)              6,961 ends,      none
                             worst -106.4 ps
12 BUFx2                     none             5,140 ends,
                                              worst -95.3 ps
============================ ================ ================

Six stages, run from the clock tree to the second ECO's check in a build
folder of their own at four threads, ended the first routed ECO at +9.0 ps
setup and +10.0 ps hold, needed 346 delay buffers in the second, and its
check on sign-off's extraction read setup +4.33 ps and hold +2.94 ps with the
output ports included. f811b82 sets six stages in the flow.

Top layout 3 (f811b82)
----------------------

``make final-sabaean_hte`` at f811b82 ran the top again from its clock
tree (8 threads, 02:16 to 02:40) and reproduced the experiment's figures in
every stage: the first routed ECO ended at +9.0 ps setup and +10.0 ps hold,
the second put 346 delay buffers before 346 hold ends, and its check on
sign-off's extraction read:

.. code-block:: text

   worst slack max 4.33    tns max 0.00
   worst slack min 2.94    tns min 0.00

``make flat`` meets setup and hold in every mode; only the insertion delay at
SS misses:

=================== ============ ============ =============
mode, corner        setup WNS    hold WNS     insertion
=================== ============ ============ =============
func_hi, slow       +7.7 ps      +33.8 ps     755.7 ps
func_hi, fast       +260.4 ps    +10.7 ps     520.1 ps
func_lo, slow       +25.8 ps     +33.8 ps     743.8 ps
func_lo, fast       +395.5 ps    +10.7 ps     509.7 ps
scan_shift, slow    +25.8 ps     +23.1 ps
scan_shift, fast    +395.5 ps    +5.1 ps
=================== ============ ============ =============

Skew across levels is 58.0 ps (func_hi) and 57.3 ps (func_lo) at SS, at
most 30.1 ps inside a partition. ``make targets`` passes 18 of 20 (insertion
at SS); SLVT is 4.32% of the engine and 7.91% of the top's own cells.

Partition sign-off
------------------

``signoff run signoff/hte_channel.toml -j 4 --record`` on the partition's
GDS of this RTL (built at 23:08, run from 23:09) ends in SIGNOFF PASS in
63 minutes, and writes the figures of ``runs/signoff.csv`` with the values
it holds. e1b25ad later added the constraint files to the keys of the clock
tree and routing stages; the partition was not built again under those keys
in this run.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1831 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  gatesim      24 of 24 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 3212 s
   PASS  sdc          31 of 31 items passed, 3787 s
   SIGNOFF PASS hte_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top sign-off on layout 3
------------------------

Three group runs, each with an ``--out`` of its own; the RTL group holds for
every layout of 4ded9c1:

.. code-block:: text

   --only lock,design,bench,coverage,mutants,size -j 6
   PASS  lock, design, bench (18 of 18), coverage (97.5% lines, 96.0% branches),
         mutants (27 of 30, 17 of 20)
   OPEN  size  1.4612e+05 cells (at most 45000)

   --only structure,placement,equiv,grid,macros,crossings,routing,antenna,frozen,lvs,power,ir,levels,rtl,gatesim,drc -j 4
   PASS  structure    7 of 7 items passed, 103 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  crossings    15 of 15 items passed, 1036 s
   PASS  gatesim      24 of 24 items passed, 1523 s
   PASS  rtl          6 of 6 items passed, 2356 s
   PASS  lvs          7 of 7 items passed, 2545 s
   PASS  grid         7 of 7 items passed, 2799 s
   PASS  power        6 of 6 items passed, 3371 s
   PASS  macros       11 of 11 items passed, 3952 s

   --only parasitics,corners,slack,electrical -j 8
   PASS  parasitics   3 of 3 items passed, 3685 s
   PASS  electrical   19 of 19 items passed, 3686 s
   OPEN  slack        71 of 72 items passed, 3697 s
           fail hold/scan_shift/SS: -0.002712 ns (at least 0), ahb_haddr[0] to u_ahb_slave.access_addr[0]$_DFFE_PP_/D;
           7 of 100158 endpoints miss, by 0.01348 ns in all
   PASS  corners      14 of 14 items passed, 3698 s
   figures: period_ns=0.909 setup_slack_ns=0.004316 hold_slack_ns=-0.002712

   worst slack of each timing session, ns:
   func_hi/SS setup 0.0043 hold 0.0478     func_lo/SS setup 0.0981 hold 0.0478
   func_hi/TT setup 0.2021 hold 0.0235     func_lo/TT setup 0.3255 hold 0.0230
   func_hi/FF setup 0.2749 hold 0.0010     func_lo/FF setup 0.4397 hold 0.0062
   scan_shift/SS setup 0.0981 hold -0.0027
   scan_shift/TT setup 0.3255 hold 0.0073
   scan_shift/FF setup 0.4397 hold 0.0003

The hold miss in scan_shift at SS is on seven ends, ``ahb_haddr`` inputs into
``u_ahb_slave.access_addr`` (-2.7 to -2.0 ps). Their budget counts from the
scan clock's mean arrival at the top's registers (636.5 ps, a merge buffer's
register), and the ``hclk`` flops shift on the test bypass, whose branch
reaches them at 728.2 ps; the input path has one hold buffer. The second
routed ECO times one extraction, on which every hold end read +2.94 ps or
more. The second group was stopped at 04:10 to land, with routing, DRC, IR and
levels unfinished.

Next: a hold margin for the slow scenes in the second ECO, or a delay
buffer on the AHB inputs' scan budget, and the layout checks that were not
reached.
