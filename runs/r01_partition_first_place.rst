Partition, first placement
==========================

The first run of the partition's own RTL went from synthesis through detailed
placement at the mission clock (0.909 ns, SS corner, func_hi constraints). The
RTL was the working copy of ``rtl/channel`` before its first commit.

It met timing after placement, with the worst setup slack at +0.043 ns, and
every check of the flow passed (constraints of the three modes, supplies,
unconstrained endpoints, and ``scripts/check_placed.py`` with 12 of 12 items).

The run decided the floorplan's size, which is far from the plan's.

================================ =============== ===============
figure                           plan            this run
================================ =============== ===============
instances after placement        24,000          72,000
registers                        6,900           17,680
synthesized cell area            4,650 um2       10,202 um2
partition box at 56%             170 x 48.6 um   423.4 x 49.7 um
================================ =============== ===============

The generator keeps the plan's 180 rows and sizes the width from the area, so
the partition comes out 2.5 times as wide as planned and the top's outline
grows with it. Either the RTL is brought back near the plan's register count,
or the plan takes the new box. Nothing in the flow depends on the choice.

Not checked: hold (no clock tree yet) and routing.
