Rebuild from the repository, and whole sign-off runs of both levels
===================================================================

This run built both levels from an empty build folder on a fresh machine with
``make final-sabaean_hte`` at aa22926 (8 threads, 2 h 5 min): the RTL of
6e68935 with the partition's simulation checks of 5271936, which start at the
first reset and which synthesis does not read.
The layout is that of run r17: every figure that the flow's logs share with
r17's record came out the same, among them 26,491 hold buffers after global
routing, routed ECO rounds 1 and 2 kept at setup +0.128 and +0.064 ps, and the
second routed ECO reading setup -13.58 ps and hold -27.73 ps before and setup
-6.78 ps in its check round. The flat timing and target figures of r17 are
therefore not measured again.

Partition
---------

``signoff run signoff/hte_channel.toml -j 4 --record`` ran beside the top's
build and the start of the top's run, for 2 h 22 min. It is the partition's
first whole run to pass:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 4224 s
   PASS  corners      14 of 14 items passed, 4224 s
   PASS  bench        17 of 17 items passed, 4707 s
   PASS  gatesim      24 of 24 items passed, 5448 s
   PASS  drc          3 of 3 items passed, 5521 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6575 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release
   PASS  sdc          31 of 31 items passed, 8539 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hte_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check passed as well: lock, size, design, structure, placement,
LVS, grid, equivalence, crossings, routing, rtl, power, coverage, parasitics,
electrical, IR drop, exceptions, clocks and constrained. The figures that it
wrote to ``runs/signoff.csv`` equal those of r16 to the last digit (setup
slack 34.182 ps, hold slack 2.338 ps, 56,415 synthesized cells, 12.91 mW).
The DRC deck reads 40 of the partition's 200 windows, drawn by the run's seed.

Top
---

``signoff run signoff/sabaean_hte.toml -j 6 --record`` was started once the
top's GDS was written, on the benches of a2a4d9a and edc9b3b, which add the
bitmap checks for the two survivors of r17. The machine had 64 GB of swap
added to its 47 GB: while the rtl check's and the mutants' Yosys processes
(12 to 14 GB each) ran beside the main process, 38 GB were swapped out, and
the run slowed down to about half its pace for some 40 minutes. The main
process then held about 35 GB for the rest of the run. The DRC deck began
after 90 minutes and read the GDS's 500 windows at about 2.4 a minute, so it
needed some 3.5 hours on its own. The run was stopped after 3 h 11 min, at the
end of the session, with these checks finished:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  structure    7 of 7 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  placement    4 of 4 items passed, 762 s
   PASS  grid         7 of 7 items passed, 884 s
   PASS  bench        18 of 18 items passed, 955 s
   PASS  coverage     3 of 3 items passed, 3912 s
   PASS  gatesim      24 of 24 items passed, 6432 s
   PASS  rtl          6 of 6 items passed, 6700 s
   PASS  crossings    14 of 14 items passed, 10438 s
   PASS  mutants      2 of 2 items passed, 11236 s
           note: survivors were not tried for equivalence: yosys had not finished after 15 minutes (patience = 3 triples every time-out); ...
           note: all: 53.3% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release

Gate-level runs pass 24 of 24 at the top for the first time in a whole run,
since the partition's simulation checks start at the first reset, and the
crossings pass 14 of 14 with the top clock mux's own entries of r17.

Six of the nine timing sessions had written their reports when the run was
stopped. Their worst paths equal those of r17's slack group to the
tenth of a picosecond, as the layout does:

=================== ================= =================
mode, corner        setup             hold
=================== ================= =================
func_hi, SS         +6.9 ps           +34.1 ps
func_hi, TT         +185.0 ps         +21.0 ps
func_hi, FF         +253.9 ps         +4.1 ps
func_lo, TT         +373.6 ps         +22.2 ps
func_lo, FF         +449.6 ps         +4.1 ps
scan_shift, SS      +185.9 ps         +19.2 ps
=================== ================= =================

The mutants check caught 27 of 30 over all modules and 17 of 20 in control
logic, the sign-off bench alone 16 and 14. The two survivors of r17 on the
bitmap path are caught: mutant 14 (``bmp_merge.sv:166``) by the sweep
bench's ``lanes`` run, at the first checked word of PC 12 that needs lane 4
(``bitmap 12 word 0x47 is 0xffffffffef, reference 0xffffffffff``), and
mutant 92 (``bitmap_write`` of hub 3) by the sign-off bench's ``clear`` run
(``bitmap 15 word written over the bus: 0xfda0 reads 0x00000000``). The
control bar of 14 of 20 is therefore met by the sign-off bench alone as well.
The six survivors are the other six of r17, which the design review
explains.

Not run on this layout in this run: power, the rest of the timing group
(func_lo and scan_shift at SS and FF, the constraint audit, clocks,
constrained, exceptions, electrical, corners, parasitics), macros, LVS,
routing, IR drop, the DRC deck (210 of 500 windows read, none judged), levels, goals and the
record. Of these, macros, LVS and IR drop passed on r17's
layout, which this run built again, in a group run (``--only
placement,macros,routing,ir,decks -j 6``) that a stop of the machine cut off
with DRC at 154 of 500 windows and routing not reported, and slack
passed in r17's group (72 of 72). Routing, DRC, the constraint audit and the
level check have never finished at the top.
