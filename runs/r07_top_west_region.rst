Top, west strip region
======================

After r05, synthesis of the top keeps each unit's path in its cells' names,
so a region can hold whole units. This run places the top with one region,
the west strip from 5 to 35 um, holding the AHB slave, the hclk registers,
the bridge, the bin control, the root gates and the reset synchronizers (821
cells). The constraints were the working copies of the top's SDC files at the
time, which still left 32 endpoints unconstrained (``clk_sel_ack`` into the
bin control, and the partitions' ``rst_n``, ``clk_rst_n`` and ``clk_sel``),
so, as in r04, the stop after global placement was left out for this run.

All 821 cells of the region lie between x = 5.0 and 34.8 um, and every item
of ``scripts/check_placed.py`` passed (11 of 11).

================================ ================ ================
figure                           r04              this run
================================ ================ ================
final HPWL, timing-driven        2,247,000 um     2,323,000 um
worst AHB input path             -238 ps          +21 ps
worst AHB output path            met              +405 ps
worst setup slack                -1.845 ns        -1.667 ns
total negative slack             -5310 ns         -2799 ns
================================ ================ ================

The worst paths left run from west-edge ports to the farthest partitions
across a die of 1.73 mm:

.. code-block:: text

   scan_in[7] -> u_ch3 (scan_in[1])          -1666.73
   hresetn    -> u_ch7 (clk_rst_n)           -1531.03

``scan_in`` is timed in func_hi, where only the shift mode uses it, and the
reset reaches the far partitions in one clk_hi period. Both are for the
constraints to settle; in a die of the plan's 0.77 mm the wires would be less
than half as long.

Not checked: hold, func_lo and scan_shift, routing and IR drop.
