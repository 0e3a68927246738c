Top, placement regions by unit
==============================

This run tried to hold the plan's strips in placement: an inclusive region
for the west strip (AHB slave, registers, bridge, bin control, root gates,
reset synchronizers), one under each column for its hub, and one at the die
centre for the generator and the top's clock mux. Members were found by their
instance paths. It followed r04, whose AHB input path missed by 238 ps with
the slave placed away from its pins.

The placer keeps every cell that is no member out of all regions. The
netlist is flat, and only the registers keep their unit's path, so the
combinational half of each hub stayed outside its region:

.. code-block:: text

   Region name: top-level.   Movable instances area: 11439.439 um^2
   Target density 0.6000 is too low for the available free area.
   Region name: hub_0.       Movable instances area:  3697.546 um^2

======================================= ================ ================
figure, placement before stitching      r04              this run
======================================= ================ ================
final HPWL                              2,247,000 um     112,117,000 um
timing-driven repair, added area        +21%             +63%
======================================= ================ ================

The run was stopped in timing-driven placement, and the regions were taken
out of the flow. Regions come back only with whole units as members, which
needs the unit's cells named by its path in the netlist (its hierarchy kept
through synthesis); the west strip's units alone are the first candidates.
