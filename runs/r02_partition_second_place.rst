Partition, second placement
===========================

The partition's RTL changed between runs (17,688 registers, 66,061 cells after
synthesis), and the flow redid every stage from synthesis because the content
of its inputs changed. The box is now 422.93 x 49.68 um.

One endpoint misses setup after placement by 20 ps:

.. code-block:: text

   Endpoint: g_pc[1].u_control.u_bank_timers.all_pre_ready$_SDFF_PP0_/D
   data arrival time    877.09
   data required time   857.02
   slack (VIOLATED)     -20.07

The path runs through about twenty gates from the bank timers' ready bits,
well over the budget of 12 to 15 levels between registers, so the fix belongs
in the RTL (a register stage or a precomputed term), not in the flow.

======================= =========== ===========
figure                  r01         r02
======================= =========== ===========
worst setup slack       +0.043 ns   -0.020 ns
total negative slack    0           -0.020 ns
instances               72,000      73,053
SLVT share              6.2%        2.9%
======================= =========== ===========

Not checked: hold (no clock tree yet) and routing.
