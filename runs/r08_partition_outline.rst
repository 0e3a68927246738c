Partition, box for the 4.5:1 outline
====================================

The partition's box now comes from the whole outline. The generator keeps the
core area at 56% of the synthesized cells and scan, and chooses the even row
count that brings the outline nearest 4.5:1. The outline counts two rows of
four partitions, channels of 11.66 um, the port strips, the west strip and a
centre strip sized from the top's cells. Because the partition is placed
before the top is synthesized, the top's size comes from a synthesis of the
top with the partition as a black box (141,229 cells, 27,672 um2 with scan).
The run used the committed RTL of ce06f03.

.. code-block:: text

   floorplan: hte_channel 249.696 x 81.540 um, cells 9953.2 um2 + scan 1256.7 um2 (17239 flops)
   floorplan: 298 rows, for an outline of 1073.088 x 237.600 um (4.52:1) around a top of 27672.3 um2

========================= =============== ===============
figure                    r06             this run
========================= =============== ===============
rows                      180             298
partition box             412.99 x 49.68  249.70 x 81.54
worst setup slack         +0.012 ns       -0.005 ns
total negative slack      0               -0.009 ns
instances after placement 70,636          72,136
final overflow            0.099           0.099
========================= =============== ===============

Two endpoints miss by 4 and 5 ps, both at the DFI write data register of
PC 1. The path runs from the write-side expected data through the ECC adders
(a FAx1 stage takes 173 ps) and the repair mux, 14 cells deep, to the register
at the DFI edge, which now lies up to 80 um away instead of 50 um. Repair after
the clock tree is expected to recover it, so the box stays as it is.

A global route of the placed partition with the flow's layer adjustment of 0.5
used 47.5% of the resources. No area was above what detailed routing can
fill (the tightest reached 89%, at the PC 1 DFI pins on the south edge).

Every item of ``scripts/check_placed.py`` passed (12 of 12), with both chains
of 8,619 and 8,620 flops. Synthesis, the black-box top, floorplan, placement
and the three corners' views took 4 min 21 s with four threads.

Not checked: hold (no clock tree yet) and routing.
