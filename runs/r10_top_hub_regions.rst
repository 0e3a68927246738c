Top, a placement region per column hub
======================================

To hold the bitmap units of r09 under their own partitions, each column hub
(``u_core.g_hub[c]``, 30,392 cells) was given a region over its column's part
of the centre strip, and the strip between the inner SRAM groups was left free
for the generator. The run used the outline of r09 and the same scratch hook.

The units then stood in their columns and the generator beside its program
SRAMs, but timing became worse:

================================ ================ ================
figure                           r09              this run
================================ ================ ================
worst setup slack                -1.312 ns        -2.622 ns
total negative slack             -754.5 ns        -1570 ns
hub 1 and hub 2 region density   (no region)      69.5%
================================ ================ ================

The placer keeps every cell that is not a member out of a region, and the
buffers of timing repair are members of none. A merge buffer's path from
``u_ch7/fail_pc0_addr[1]`` passed buffers in the north port strip and the east
margin before returning to the hub at (868, 130):

.. code-block:: text

   u_ch7/fail_pc0_addr[1] (819,152) -> rebuffer (986,234) -> load_slew (1069,146)
     -> load_slew (936,234) -> load_slew (819,146) -> ... -> rec_match[20] (872,139)   -884 ps

Regions of the types that suggest a place (SUGGESTED) or exclude others
(EXCLUSIVE) gave the same placement within 1%. The hub regions were
therefore not adopted.

Not checked: hold, other modes, routing.
