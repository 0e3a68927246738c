Second routed ECO on sign-off's parasitics, and the top's whole sign-off
========================================================================

This run took the top's final layout of r16 (RTL of 6e68935) back to its
routed database after the first ECO and repaired it on parasitics extracted as
sign-off extracts them (9c85243, 0883286). The partition is that of r16,
unchanged. The benches are those of bf21228 to 187cd8e, which hold the two
PCs of each channel to the same DFI commands and add cases for the surviving
mutants; the RTL did not change.

Why a second ECO
----------------

Sign-off's timing group on r16's final layout had failed setup by 13.5 ps
and hold by 3.4 and 3.8 ps, where the first ECO's own extraction read those
paths 8 to 13 ps better. Three sessions on r16's final layout sorted out
where the gap lay:

================================================ =========== ==========
timing of r16's final top                        setup, SS   hold, FF
================================================ =========== ==========
sign-off (timing group, func_hi)                 -13.5 ps    -3.4 ps
``laypnr``'s timer on sign-off's own SPEF        -13.58 ps   -1.52 ps
``laypnr``'s timer on its own extraction         (not read)  +6.85 ps
================================================ =========== ==========

The timer agrees with sign-off once it reads sign-off's parasitics, so the gap
is in the extraction. Sign-off extracts with OpenROAD's ``extract_parasitics``,
the kit's rules and the via resistances of the platform's ``setRC.tcl``;
``tools/spef_extract.tcl`` does the same, and its SPEF of r16's final DEF
equalled sign-off's line for line below the date. The SPEF of the routed
database before fill, which the flow's stage reads, names its nets in another
order and gave the same worst slacks and totals.

The repair
----------

``tools/spef_eco_stage.tcl`` read that SPEF in the three modes. The DFI output
ports were left out of the repair: their budgets count from the register
nearest the mean clock arrival, and the place-and-route timer picks another
one than sign-off does, reading them 7 ps short of setup in func_hi and 24 ps
short of hold in scan_shift where sign-off met both on the same SPEF.

The first version (9c85243) repaired hold with ``repair_timing -hold`` and a
margin of 5 ps. Sign-off's whole run was started on its layout and then
killed by the kernel for memory (below), and flat timing showed what it had
cost:

======================================= =====================================
first version, 5 ps margins             figure
======================================= =====================================
before, output ports left out           setup -13.58 ps, hold -10.88 ps
setup repair                            9 cells resized, +5.59 ps
hold repair                             17,795 hold buffers, 3,369 cells
                                        resized, +6.28 ps as estimated
check round (fresh extraction)          DFI read data inputs at +13.3 ps of
                                        hold or more
flat timing (``make flat``)             func_hi setup -27.0 ps at SS,
                                        -13.9 ns in all, on DFI read data
                                        inputs into the partitions
======================================= =====================================

``repair_timing -hold`` had put four BUFx2 on read data inputs that needed
about 10 ps at the fast corner: it read the new short nets as slower than
they routed. Those four cost 117 ps at the slow corner, and flat timing,
whose port budgets count from all registers' mean arrival (the partitions'
own, about 776 ps at SS, against the top's registers alone in sign-off's view
of the top), read those inputs 27 ps short of setup.

The second version (9b650e9, 5899fbf) puts one delay buffer (BUFx2) right
before each end whose hold slack lies under 3 ps, as many as the miss needs at
10 ps each, and keeps the setup repair:

======================================= =====================================
second version                          figure
======================================= =====================================
before, output ports left out           setup -13.58 ps, hold -10.88 ps
setup repair                            9 cells resized, +5.59 ps
hold ends under 3 ps                    1,765 (mostly DFI read data inputs
                                        into partitions), 1,766 buffers
routing of the edits                    0 violations
check round (fresh extraction)          hold +3.00 ps at the worst
                                        partition input in func_hi; the DFI
                                        outputs read -6.78 ps of setup and
                                        -27.73 ps of hold as the
                                        place-and-route timer reads their
                                        budgets (unchanged by the ECO)
======================================= =====================================

The stage took about 8 minutes, each extraction about 3.5 minutes, and fill,
final and GDS about 6.

Flat timing of the final layout (``make flat``):

=================== ================= ================ ================
mode, corner        setup WNS         hold WNS         insertion
=================== ================= ================ ================
func_hi, slow       +1.4 ps           +28.2 ps         756.9 ps
func_hi, fast       +243.9 ps         -15.6 ps
func_lo, slow       +58.4 ps          +33.5 ps         755.5 ps
func_lo, fast       +406.6 ps         -12.2 ps
scan_shift, slow    +58.4 ps          +19.1 ps
scan_shift, fast    +406.6 ps         +5.1 ps
=================== ================= ================ ================

The scan_shift hold miss of r16 (-5.6 ps, a partition fail output into a hub)
is mended. The functional fast-corner misses are ``scan_out[0]`` as in r16,
which the functional modes budget at 0 from the mean clock arrival.

The top's whole sign-off
------------------------

The whole run (``-j 2 --record``) on the first version's layout was killed by
the kernel after 65 minutes: its main process held 34.5 GB while the rtl
check's Yosys held 14 GB, of the machine's 47 GB. Lock, design, structure and
equivalence had passed and size had failed as pending. Two swap files of
16 GB each were then added to the machine (not part of the project), and the
whole run was started again on the second version's layout.
It then ran for 2 hours 50 minutes with up to 20 GB swapped out, and was
stopped: its DRC deck reads the top's GDS in 500 windows, and had read 61 at
about 1.2 minutes each, some 9 hours more at that pace. The checks it
finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 51 s
           fail cells: 1.4731e+05 cells (at most 45000), buffers and ties aside; 30000 planned [open: ...]
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 793 s
   PASS  grid         7 of 7 items passed, 3396 s
   PASS  coverage     3 of 3 items passed, 5046 s
           note: lines: 96.7% by the design's own bench alone, which is what binds at a release
           note: branches: 93.9% by the design's own bench alone, which is what binds at a release
   PASS  rtl          6 of 6 items passed, 5055 s
   FAIL  crossings    10 of 13 items passed, 5147 s
           fail unlisted/func_hi: 3 crossings with no [[crossing]] entry: u_clk_mux.hi_select (clk_hi) to u_clk_mux.lo_stage1 (clk_lo), u_clk_mux.lo_select (clk_lo) to u_clk_mux.sel_ack (clk_hi). ...
           fail static/u_ch*.cfg_rdata[15]: ... matches no crossing that an earlier entry has not taken
   PASS  bench        18 of 18 items passed, 5552 s
   PASS  power        6 of 6 items passed, 6805 s
   FAIL  gatesim      0 of 24 items passed, 9211 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: pc_datapath.sv:297: Assertion failed in sabaean_hte_tb.dut.u_u_ch4.g_pc[1].u_datapath: 'assert' failed.

Crossings: the top's own clock mux had no entries for the crossings that the
partition's configuration lists for its mux (each leg's state into the other
leg's synchronizer, and ``sel_ack`` onto clk_hi), and the static entry of the
reserved read-back bits matched nothing on the layout. With both mended
(2147e34), ``--only crossings`` passes 14 of 14.

Gate-level runs: every run on both netlists stops within its first 10 ns, at
time 0 on the final netlist, on the assertion in the partition's RTL that a
fail record leaves three cycles after its read (``pc_datapath.sv:297``). The
top's gate-level runs simulate the partitions from their RTL, from random
starts and from all ones; the assertion's ``disable iff (rst)`` does not hold
it off before the partition's reset synchronizer has been reset, so it judges
the random start. A guard until the first reset is an RTL change under the
freeze, with this check as its reason; it rebuilds both levels, and was not
made in this run. It stands in ``signoff/pending``.

Sign-off's slack and mutants on the final layout
------------------------------------------------

``signoff run signoff/sabaean_hte.toml --only slack,mutants -j 4`` on the
same layout, worst path of each session read from its reports:

=================== ================= =================
mode, corner        setup             hold
=================== ================= =================
func_hi, SS         +6.9 ps           +34.1 ps
func_hi, TT         +185.0 ps         +21.0 ps
func_hi, FF         +253.9 ps         +4.1 ps
func_lo, SS         +185.9 ps         +36.0 ps
func_lo, TT         +373.6 ps         +22.2 ps
func_lo, FF         +449.6 ps         +4.1 ps
scan_shift, SS      +185.9 ps         +19.2 ps
scan_shift, TT      +373.6 ps         +10.6 ps
scan_shift, FF      +463.8 ps         +3.1 ps
=================== ================= =================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3022 s
           note: all: 53.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   FAIL  slack        72 of 75 items passed, 4842 s
           fail pending/setup/func_hi/SS: nothing fails under the pending row sabaean_hte:slack:setup/func_hi/SS: remove the row
           fail pending/hold/func_hi/FF: nothing fails under the pending row sabaean_hte:slack:hold/func_hi/FF: remove the row
           fail pending/hold/scan_shift/FF: nothing fails under the pending row sabaean_hte:slack:hold/scan_shift/FF: remove the row

Every slack item passes; the three failures are the pending rows of r16's
misses, which are now removed. The setup miss of r16 (-13.5 ps on
``u_regs.addr`` to ``bus_rdata``), the func_hi hold miss at FF (-3.4 ps on
1,003 DFI read data inputs) and the scan_shift hold miss at FF (-3.8 ps on
partition fail outputs into the hubs) are mended. The worst setup end is now
a partition output into a hub register, and the worst hold ends at FF an SRAM
input and a partition output into a hub register. Mutants: 26 of 30 over all
modules and 16 of 20 in control logic (the sign-off bench alone 16 and 13);
the design review lists the survivors. Paths that touch the SRAMs rest on
their typical-only view and are estimates.

