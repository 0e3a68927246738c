The top's whole sign-off run on the layout of r20
=================================================

The build folder of r20 survived, so this run judged r20's layout (RTL of
016d9c6). ``signoff run signoff/sabaean_hte.toml -j 8 --record`` started on
commit f55888d with 60 GB of swap added to the machine by hand.

Whole run
---------

In 2 h 28 min the run passed every check that it reached, and then ran the
constraint audit:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  structure    7 of 7 items passed, 174 s
   PASS  bench        18 of 18 items passed, 335 s
   PASS  placement    4 of 4 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  coverage     3 of 3 items passed, 509 s
   PASS  crossings    15 of 15 items passed, 3650 s
   PASS  gatesim      24 of 24 items passed, 3876 s
   PASS  mutants      2 of 2 items passed, 4642 s
   PASS  rtl          6 of 6 items passed, 4642 s
   PASS  drc          3 of 3 items passed, 7407 s
           note: the deck ran on 504 of the die's 2520 windows; --seed draws others
   PASS  parasitics   3 of 3 items passed, 8410 s
   PASS  electrical   19 of 19 items passed, 8412 s
   PASS  slack        72 of 72 items passed, 8428 s
   PASS  corners      14 of 14 items passed, 8429 s
   PASS  lvs          7 of 7 items passed, 8862 s

The rtl check's read of the RTL ran while RAM was full and up to 33 GB were
swapped out, and it finished within the doubled time-out. The timing
reports give the slack of r20's group run to the tenth of a picosecond
(setup +5.2 ps in func_hi at SS, hold +7.8 ps in scan_shift at FF). The
mutants left the six survivors that the design review lists.

The constraint audit (sdc, clocks, constrained, exceptions) runs one
OpenROAD session a mode, and the command ran these sessions one after
another, as it does every session on the top's database. The grid, IR and
power checks waited behind them. After 93 minutes the func_lo session had
judged 1,720 of the top's 11,036 ports, about 20 a minute, so one mode
needs about 9 hours and the three modes about 27. With ``patience = 6``
each session stops after 2 hours. The run cannot end within a session, so
it was stopped after 4 h 01 min, and no verdict or record was written.

Rest of the layout checks
-------------------------

The checks that had waited ran as a group, ``--only
lock,macros,grid,routing,power,ir,levels,goals -j 8``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 233 s
   PASS  macros       11 of 11 items passed, 327 s
   PASS  power        6 of 6 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1947 s
   PASS  routing      6 of 6 items passed, 2456 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hte_channel: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR goals        0 of 1 items passed, 0 s
           error bench_throughput_gbps: this run measured no figure bench_throughput_gbps; ...
   figures: wire_length_um=1.7978e+06 power_mw=154.58

Goals reads the bench's throughput, which a group without the bench does
not measure. It passed in r19's whole run. Levels failed because the top's
build of r20 wrote the partition's GDS again after the partition's whole
run (02:52 against 02:35). The database was the same, but the file was not
the one judged. The partition's whole run was made again on that GDS
(``signoff run signoff/hte_channel.toml -j 8``), and it ends in SIGNOFF PASS
in 39 minutes, its figures within 2% of ``runs/signoff.csv`` (record 25 of
25).

Compared with r19
-----------------

============================ ======================== ========================
item                         r19 (layout of r17)      r21 (layout of r20)
============================ ======================== ========================
swap added                   64 GB                    60 GB
rtl check                    time-out after 15 min    passed
DRC                          500 windows in 13127 s   504 windows in 7407 s
constraint audit             time-out after 60 min    stopped after 93 min of
                             a mode                   func_lo, 1,720 of 11,036
                                                      ports judged
grid, IR, power, routing     passed                   passed in a group run
verdict                      SIGNOFF FAIL             none (stopped)
============================ ======================== ========================

Not run
-------

- The constraint audit of the top on any routed layout. It stands as four
  'tool:' rows in ``signoff/pending``. The early run in CI passes sdc,
  constrained and exceptions on the top's synthesized netlist with the same
  constraints, the partition's whole run passes all four, and ``make flat``
  times the propagated clocks of the routed layouts across both levels.
- The record: ``runs/signoff.csv`` keeps r19's row for the top.
