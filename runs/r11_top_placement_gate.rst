Top, placement gate passed with the committed hook
==================================================

In r09 the top stopped after global placement on 6,136 unconstrained
endpoints. All were partition inputs with a timed check against ``clk_hi``
and further checks against ``clk_lo`` and ``scan_clk``, whose partition pins
the mode holds at 0. The timer lists the data pin of any register with a
constant clock, and it ignores disabled arcs when it does so, so neither the
case analysis nor a ``set_disable_timing`` on those clock pins took them off
the list.

The gate in ``flow/scripts/check_placed.tcl`` now sets aside the checks of a
hardened block's held clock pins, but only where the block still runs on an
unheld clock and each of the pin's checks against that clock is timed (a path
ends at the check or at a delay bound, or arrives clocked and is cut). After
the check, every run makes three faults in its own constraints, undoes each,
and must see it reported: a register of the level with its clock held, a
partition with every clock held, and a partition input whose driver has its
arcs disabled.

The worst path of r09 was ``scan_in[7] -> u_ch3/scan_in[1]``, timed in
``func_hi`` against a 360 ps budget. A held ``scan_en`` does not stop it,
because the ASAP7 scan flop checks SI against CLK without a condition on SE.
The functional modes of both levels now disable the CLK to SI arcs of the
scan flops, so the partition's functional views have no check at
``scan_in``. The scan ports keep a functional delay and budget of 1 ps,
since sign-off wants a budget for every port delay and refuses 0.

Two runs were made in clean checkouts with ``make place-sabaean_hte``
(NUM_CORES = 4), from the partition's synthesis through the top's detailed
placement. The first used df9a5ca, with the partition still at 48 bank timers
as in r09. The second used 5182f7b, after ``BANK_TIMERS`` became 32, and took
10 minutes. In both the gate passed:

.. code-block:: text

   check placed: no unconstrained endpoint
   check placed: reported as it must be, the register u_bin_ctrl.bin$_DFFE_PN0P_ with its clock held
   check placed: reported as it must be, the partition u_ch0 with every clock held
   check placed: reported as it must be, the input u_ch0/cfg_addr[0] with its driver disabled

The figures come from one timing session on ``3_place.odb`` with the slow
libraries, the partition's slow view, ``3_place.sdc`` and parasitics
estimated from placement. The same session on the database of r09 gives
r09's figures exactly.

================================ ================ ================ ================
figure                           r09              df9a5ca          5182f7b
================================ ================ ================ ================
bank timers                      48               48               32
die (um)                         1073.1 x 238.1   1073.1 x 237.6   1024.7 x 226.8
gate after global placement      6,136 endpoints  passed           passed
worst setup slack                -1.312 ns        -0.804 ns        -0.819 ns
total negative slack             -754.5 ns        -391.4 ns        -228.9 ns
failing endpoints                4,010            3,038            1,995
worst scan path                  -1312 ps         -539 ps          -87 ps
final overflow                   0.096            0.099            0.097
================================ ================ ================ ================

The worst paths of 5182f7b at SS in ``func_hi``:

.. code-block:: text

   u_core.u_regs.wdata[26] -> g_hub[3]...g_pc[3].u_bitmap.u_sram wd_in[26]      -819
   u_core.u_regs.wdata[8]  -> g_hub[3].u_hub.part_cfg_wdata[8]                   -668
   hresetn -> u_ch3/clk_rst_n    (set_max_delay 909)                             -505
   rst_n   -> u_ch7/rst_n        (set_max_delay 909)                             -425
   u_ch3/clk_sel_ack -> u_bin_ctrl.u_sel_ack_sync.sync_stage1[3]                 -309
   scan_out[15], from the last top flop of chain 15                              -87

Most failing endpoints are in the generator's row planner (633) and row
walker (276) and in the bitmap units (545). No path from ``scan_in`` is
timed in ``func_hi`` now, and no SI pin is an endpoint.

``scan_out`` is still timed inside the die, since its last flop toggles with
functional data. A false path to it would match no path in the synthesized
top, where the ports are tied low until the chains are stitched, and the
early sign-off run on that netlist would then fail. Timing repair has not yet
seen this path. The resets and the clock selection to the far partitions miss
their bound of one clk_hi period for the same reason of distance.

Early sign-off on 5182f7b, the partition on its placed DEF and the top on its
synthesized netlist:

.. code-block:: text

   hte_channel  PASS lock, placement, exceptions, constrained, sdc (31 of 31)   SIGNOFF PARTIAL
   sabaean_hte  PASS lock, exceptions, sdc (32 of 32), constrained             SIGNOFF PARTIAL

On df9a5ca both levels had failed ``sdc`` on the scan ports alone, whose
delay of 0 had no budget ("no [[timing.port]] gives input_ns"). A budget of 0
was then refused at the partition ("max above 0"), hence the 1 ps.

Not checked: hold, ``func_lo`` and ``scan_shift`` at placement, routing and
IR drop.
