Partition, committed RTL
========================

The first run of the committed partition RTL (``rtl/channel`` as of
b558402) wrote the build's own partition outputs and views, from synthesis to
the slow and fast Liberty views and the LEF, in 2 min 21 s with four threads.

It meets setup after placement at SS in func_hi, with the worst slack at
+0.012 ns. The bank-timer endpoint that missed by 20 ps in r02 now meets.

========================= =========== ===========
figure                    r02         r06
========================= =========== ===========
worst setup slack         -0.020 ns   +0.012 ns
registers                 17,688      17,241
partition box             422.93 um   412.99 um
instances                 73,053      70,636
SLVT share                2.9%        6.8%
========================= =========== ===========

Every item of ``scripts/check_placed.py`` passed (12 of 12), with both chains
traced. ``signoff run --early`` on a placed DEF of the RTL one edit earlier
(17,241 scan flops against 17,239), from a scratch build gave SIGNOFF PARTIAL,
with lock, placement (taps), exceptions, constrained and sdc passing. The box
is still 2.4 times the plan's, as r01 says.

Not checked: hold (no clock tree yet) and routing.
