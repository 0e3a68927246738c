Top, first placement
====================

To see the top placed, the run of r03 was taken on from its floorplan with a
scratch copy of the constraints (outside the repository) that gives ``rst_n``
and ``hresetn`` an input delay and bounds ``clk_sel_ack`` by ``-through``,
and with the unconstrained-endpoint stop left out for this run alone. The
figures therefore rest on constraints that are not the committed ones, and on
the partition's timing model from placement (estimates).

Every item of ``scripts/check_placed.py`` passed: 26 macros at their places
and orientations, no cell in a keep-out, channels of 11.66 um, port strips of
4.32 um, DFI pins in slice order on both long edges, the grid and pins within
M7, and all 16 chains traced from ``scan_in`` to ``scan_out``.

Timing at SS in func_hi after placement:

.. code-block:: text

   hresetn -> u_ch3 (clk_rst_n, recovery)                      -1844.51
   u_core.g_hub[3]...access_rdata[2] -> scan_out[14]           -1581.58
   hresetn -> u_clk_mux.hi_select (recovery)                    -996.91
   ahb_haddr[14] -> u_ahb_slave.access_local                    -238.07
   u_core.g_hub[2]...access_merge -> SRAM u_macro                 -5.15

The first three come from wires across a die of 1.77 mm and from the
scratch input delay, and are for the constraints to settle: the reset
crossings need a bound that fits the die, and ``scan_out`` is timed in a
functional mode against the DFI budget although it only matters in
scan_shift. The chain of slice 15 ends at the east end of the die, so its
last wire to the west edge is long in any case. The AHB path shows that
nothing yet holds the AHB slave in the west strip beside its pins: placement
regions for the west strip, the column hubs and the generator are the next
step of the floorplan.

The first grid of the top, tried on a plan-sized stand-in for the partition,
put the M7 straps over the partitions in a macro grid of their own. The
supply check stopped the floorplan (``Check connectivity failed on VDD``, 8
partitions cut off) because no via joined those straps to the partitions' M6
pins. The core grid's M7 straps now run over the partitions, and the macro
grid only adds the M6 to M7 vias, after which every shape of both nets was
connected.

Not checked: hold, the func_lo and scan_shift modes, routing and IR drop.
