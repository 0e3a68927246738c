The top's whole sign-off run, and the sweep runs in the sign-off bench
======================================================================

This run used the build folder of r18, which survived the session, so the
layout is that of r17 and r18. ``signoff run signoff/sabaean_hte.toml -j 6
--record`` ran on commit b4beb17 with the machine's 64 GB of added swap, and
for the first time at the top every check came to an end.

Top
---

The run took 4 h 58 min. Every check of the layout passed: DRC on all
500 of its windows, LVS, routing, grid, IR drop, power, macros, the
electrical limits, parasitics, corners and slack in all three modes at both
corners. So did lock, design, structure, placement, equivalence, bench,
coverage, gate-level simulation (24 of 24), crossings and mutants:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4049 s
   PASS  crossings    14 of 14 items passed, 6123 s
   PASS  slack        72 of 72 items passed, 8288 s
   PASS  mutants      2 of 2 items passed, 8557 s
           note: all: 53.3% by the design's own bench alone, which is what binds at a release
   PASS  lvs          7 of 7 items passed, 9057 s
   PASS  drc          3 of 3 items passed, 13127 s
           note: the deck ran on 500 of the die's 2496 windows; --seed draws others
           note: 222120 markers lie in 15 rules that stock blocks break too, and are not judged

Size is open, as it is listed. Five checks ended on their tools' time-outs,
which sign-off sets at three times their base for a top:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 1356 s
           error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out); ...
   ERROR exceptions   0 of 1 items passed, 16299 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); ...
   ERROR sdc          0 of 1 items passed, 16299 s
   ERROR constrained  0 of 1 items passed, 16299 s
   ERROR clocks       0 of 1 items passed, 16299 s

The rtl check's Yosys read the whole RTL while the bench, coverage and
mutant processes, and a bench build of about 5 GB beside the run, held the
rest of the memory. RAM was full from the 16th to the 29th minute, with up to
31 GB swapped out, and the read was writing its 5 GB netlist when the
time-out stopped it in the 23rd. In r18 the same read passed within its
time-out. The constraint audit (one OpenROAD session a mode at the
slow corner) ran for its full 60 minutes in each mode: func_hi and func_lo
side by side from the 150th minute while the DRC deck ran, and scan_shift
after them on an otherwise quiet machine, so the audit of this top needs more
than an hour a mode whatever the load. The configuration now sets
``patience = 6``, which doubles every time-out; no run has used it yet.

The run ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 17871 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sabaean_hte (not signed off): 23 passed; failed: rtl, clocks, sdc, constrained, exceptions; open: size; not applicable: frozen, antenna, rebuilt, faults, record

So the top's whole run is now made and its verdict recorded, but it is FAIL
on five time-outs and not a sign-off. The rtl check and the constraint audit
(sdc, clocks, constrained and exceptions) passed on earlier layouts in group
runs and have not been judged on this one. Its figures are in
``runs/signoff.csv``: setup slack 6.9 ps and hold slack 3.1 ps over all modes
and corners, 257.6 mW in the workload at TT, 147,342 synthesized cells. The
slow-corner setup and every hold figure equal those of r18's six timing
sessions. Setup at TT and FF in func_hi and at FF in func_lo reads 13 to
28 ps better than there, on the same layout; the cause has not been
found:

=================== ================= =================
mode, corner        setup             hold
=================== ================= =================
func_hi, SS         +6.9 ps           +34.1 ps
func_hi, TT         +198.1 ps         +21.0 ps
func_hi, FF         +281.4 ps         +4.1 ps
func_lo, SS         +185.9 ps         +36.0 ps
func_lo, TT         +373.6 ps         +22.2 ps
func_lo, FF         +462.3 ps         +4.1 ps
scan_shift, SS      +185.9 ps         +19.2 ps
scan_shift, TT      +373.6 ps         +10.6 ps
scan_shift, FF      +463.8 ps         +3.1 ps
=================== ================= =================

Routing (0 of 286,975 signal nets open, no shorts, no router violations),
DRC on 500 windows, LVS and the level check pass at the top for the first
time. Coverage over both benches reached 97.5% of lines (2070 of 2124) and
95.9% of branches (862 of 899).

Sign-off bench
--------------

The mutants check drew the same 50 mutants as r18. The sign-off bench alone
caught 16 of the 30 over all modules, against the 26 that bind at a release,
and the sweep bench, an extra bench of four runs, caught 11 more (mutants 0,
3, 6, 7, 14, 17, 20, 21, 22, 24 and 29), besides 3 of the 20 in control
logic (100, 102 and 109). Since the bench may have only twelve runs, the four
sweeps now lead four of its runs (``+sweep=registers +test=idle``,
``lanes`` before ``hresetn``, ``refresh`` before ``clear`` and ``hold``
before ``lo``), each from an engine reset of its own, and the extra bench is
gone at both levels. The runs take 40 to 47 s in all, against sign-off's
advice of 40 s.

``signoff run signoff/sabaean_hte.toml -j 6 --only
lock,design,bench,coverage,mutants`` on the merged bench drew the same
mutants and caught 27 of 30 over all modules and 17 of 20 in control logic,
now all by the sign-off bench, so the bar over all modules holds at a release
(26 of 30) where it missed before. The six survivors are those of r18.
Coverage is 97.5% of lines (2070 of 2124) and 95.9% of branches (862 of 899),
equal to both benches' together before. The mutants check took 27 minutes
at ``-j 6`` beside the end of the whole run.
``--only gatesim`` (``-j 8``, 750 s) then passed 24 of 24 items with the
merged bench, on the synthesized and final netlists from three random starts
and all ones.

Partition
---------

The partition's whole run of r18 (SIGNOFF PASS) was made on the bench as
it stood then. With the merged bench, ``signoff run
signoff/hte_channel.toml -j 4 --only lock,design,bench,coverage,mutants``
passes: lines 100% (876 of 876),
branches 98.5% (323 of 328), and 27 of 30 mutants over all modules and 15 of
20 in control logic, now all by the sign-off bench, so the bar over all
modules at a release is met. The survivors are the same eight as in r18.
Since the idle run now starts after the registers sweep, its figures
``bench_idle_start_ns`` and ``bench_idle_end_ns`` move from about 0.9 and
1.9 us to 29.1 and 30.1 us; runs/signoff.csv keeps the old values until the
next recorded run. Gate-level runs of the merged bench were not made at
this level.
