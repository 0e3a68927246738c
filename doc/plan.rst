sabaean-hte specification
=========================

sabaean-hte is the HBM3 channel test engine of a known-good-stack tester. One
engine drives the eight channels of one 12-high stack. Each channel has two
pseudo-channels (PCs), so the engine serves 16 PCs, and each PC moves one
32-byte burst per cycle, read or write. In the 1.1 GHz bin that is
16 x 32 B x 1.1 GHz = 563.2 GB/s. A test site holds two engines and the ASIC
four sites, eight engines in all.

The engine is built in ASAP7 as two hardened levels. Ports, registers, the
program format and the DFI timing rules are in the interface document
(*Interface of sabaean-hte*). This document covers the structure, the
pipeline, the clocks, the floorplan and the budgets.

======================= ================ ====== ======================
level                   module           copies SRAM macros
======================= ================ ====== ======================
partition               ``hte_channel``  8      none
top                     ``sabaean_hte``  1      18 ``fakeram_256x64``
======================= ================ ====== ======================

Every SRAM is instantiated through the wrapper ``hte_sram_256x64``, every
clock gate through ``hte_clk_gate`` and every synchronizer through
``hte_sync`` or ``hte_rst_sync``.

Sizing
------

``BANK_TIMERS`` in ``hte_pkg`` is the number of bank timer sets per PC. A
12-high stack has three SIDs of 16 banks, so 48 timer sets cover the whole
stack and is the planned value. The accepted range is 32 to 64. Below 48,
``SID_BASE`` maps the timer sets onto the SIDs under test and the tester runs
one SID group at a time.

The instance estimates are 24,000 per partition and 15,000 for the top's own
logic, plus about 11,000 port buffers at the top. They are corrected from the
first synthesis and recorded in the section Measured sizes; they are never
met by padding or cutting function.

Partition
---------

The partition owns one channel. Per PC it contains these units.

=================== ==============================================================
unit                function
=================== ==============================================================
``pc_cmd_queue``    eight-entry in-order row queue (ACT, PRE, PREA) and column queue (RD, WR)
``pc_bank_timers``  ``BANK_TIMERS`` timer sets with registered ready bits per command class
``pc_scheduler``    one-cycle issue decision with the issue-register compare
``pc_refresh``      per-bank refresh rounds, postponement, RFM, maintenance request
``pc_expect_gen``   expected data, SEC-DED check bits and parity (two copies)
``pc_repair``       redundant-lane remapping in both directions
``pc_compare``      40-lane compare, OR over eight beats
``pc_rd_track``     in-order read tags between RD issue and ``rddata_valid``
=================== ==============================================================

The DFI registers (``ch_dfi_regs``), the configuration registers with one
timing set per bin (``ch_cfg``), the clock mux and the reset synchronizer are
shared by the two PCs.

Command issue
~~~~~~~~~~~~~

The generator's stream fills the queues, one row word and one column word per
cycle at most, under credit flow control. Each cycle the scheduler moves at
most one row command and one column command into the issue register, and the
DFI output register sends them one cycle later.

The bank timers register a ready bit per bank and command class, computed
from the timers' next state. The decision from those ready bits to the issue
register takes exactly one cycle, so column commands to different bank groups
run back to back. The ready bits lag the issue register by one cycle. Every
candidate is therefore also compared with the command in the issue register
for each timing class that one command can start:

- same bank (tRCD, tRAS, tRTP, tWR, tRC, tRP),
- same bank group (tCCD_L, tRRD_L, tWTR_L),
- any ACT (tRRD_S, and the issue register counts in the tFAW window),
- a change of column direction (tWTR_S, tRTW).

The row and column candidates of one cycle are also compared with each other,
so a PRE and a column to one bank never issue together.

A column command carries its row, which is its tag for the ACT that opens it.
It issues only when its bank is open on that row and tRCD has run out. A PRE
carries the sequence number of the last column to its row and waits until
that column has issued and its tRTP or tWR has run out. Because columns issue
in order, the PRE can never close a row that a queued or not yet received
column still needs. PREA waits the same way for the last column before it.
``fail_hold`` blocks only RD issue, and the PRE and ACT behind a held RD in
other banks still issue in order.

Refresh and RFM
~~~~~~~~~~~~~~~

The top broadcasts ``refresh_tick`` to all 16 PCs in the same cycle. Each tick
owes one REFpb. A PC refreshes its SID group in rounds in which every bank
gets one REFpb, and sends REFpb only to a closed bank that no queued command
references. The owed count grows while banks are busy. When P - 1 refreshes
are owed, P being the postpone limit (8 by default), and no bank can be
refreshed, the PC raises a maintenance request. The generator then opens no
more rows, finishes the address that it is sending and sends PREA. Rows that
it opened for later columns are closed unused and opened again after the
maintenance. When no column has been sent since the step started or last
resumed, it first sends its columns up to the first one whose row it has not
opened, so that every stall moves the step on. The generator resumes once
every PC that asked has acknowledged and every PC has returned all its row
credits. The
stall counts in the throughput figure. All-bank refresh always goes this way
during a step.

RFM counts the ACTs of every bank. Before an ACT to a bank whose count has
reached RAAIMT, the PC sends RFMpb to that bank, which is closed at that
moment. RFM therefore never waits for maintenance, and no bank exceeds
RAAIMT ACTs between two RFMs. After a SID_BASE write that changes its value
every bank counts as due, because the timer sets then serve other SIDs. The
RFMpb goes as soon as the bank of a queued ACT is closed, in a cycle that the row queue head leaves free, so tRFM runs
while the commands ahead of that ACT issue. From the head, the RFMpbs of a
bank-group-interleaved march, whose banks all reach RAAIMT together, would
hold the queue for tRFM each in turn. The reference document on HBM
controller partitioning (section "Experimental Setup", Table I) gives a
refresh interval of 3.9 us, a refresh cycle of 280 ns and RFM thresholds of
1024 initial and 1536 maximum; the defaults follow those figures.

Refresh window
~~~~~~~~~~~~~~

We bound the time between two REFpbs of one bank for N banks in the group
and a tick interval T.

- REFpb number k pays tick k and cannot issue before it. A bank is refreshed
  in its place of the round or one place off, so two REFpbs of one bank are at
  most N + 2 REFpbs apart.
- Let S be the longest maintenance stall, from the request to the first
  REFpb after it, which pays the oldest owed tick. With the request at P - 1
  owed refreshes, REFpb k issues at most (P - 2) x T + S after tick k.
- Two REFpbs of a bank are therefore at most (N + P) x T + S apart. That is
  within (N + 2P) x T when S is at most P x T, which gives the minimum tick
  interval T_min = S / P. At T_min at most P ticks arrive during a stall, so
  the owed count stays at or below 2P - 1.
- For P = 1 the request comes at one owed refresh and the bound is
  (N + 2) x T + S, within (N + 3) x T for T of at least S.
- Ticks deferred at a step end come less than S late, because every bank is
  closed by then and each deferred tick is paid as it arrives.

S is set by what stands ahead of the maintenance PREA. On the partition side
that is at most eight row words (its row credits), which can be four PRE and
ACT pairs of one bank each. On the generator side it is the output register
and four queued addresses, whose PREs go out before their ACTs wherever
their last columns allow it, so their ACTs wait together. In the worst case every bank ahead has reached RAAIMT,
so five ACTs wait for tRFM in turn, and one more waits tRFCpb after a REFpb
just before the request. At the default timing:

============================================== ======== ========
term                                            clk_hi   clk_lo
============================================== ======== ========
request to the generator's pause                4        4
first PRE, its last column and tWR              52       43
five PRE and ACT pairs, tRP + 8 each            120      100
six waits for tRFM or tRFCpb                    1,056    768
PREA after the last ACT (tRAS)                  36       27
REFpb after the PREA (tRP + 2)                  18       14
S                                               1,286    956
T_min at P = 8                                  161      120
============================================== ======== ========

The column term counts eight queued columns at tCCD_L. Where they alternate
between RD and WR, tRTW and tWTR_L make it 70 cycles in clk_hi and 58 in
clk_lo. The tRFCpb wait runs from a REFpb before the request, so it overlaps
everything ahead of its ACT, the first PRE's columns included, and with both
terms at their full size the chain stays within S (1,234 and 913 cycles at
most).

A pause that meets the priming after a start or a resume finds every bank
closed and no column sent since. The planner sends a PRE only once the last
column of its bank has been sent, so the row words ahead of the PREA are ACTs
to closed banks, at most 13 (the partition's eight and the generator's five).
The first eight wait together, because the RFMpb or REFpb of each can issue
while the head waits, and the other five enter the partition's queue as those
issue and wait together once more: at most two waits of tRFCpb and tRFM, 704
cycles in clk_hi and 512 in clk_lo, with 54 (42) for tFAW and 16 for the
credits. The pause sends at most four of the addresses whose ACTs have left
the planner (``PRIMED_ADDRESSES`` in ``gen_engine``), eight columns, the last
of them at most tRCD + 34 cycles (tRCD + 31 in clk_lo) after the last ACT.
Its tWR ends 70 (58) cycles after that ACT, later than tRAS. Such a stall
lasts at most 4 + 774 + 70 + 18 = 866 cycles in clk_hi and
4 + 570 + 58 + 14 = 646 in clk_lo, within S. The up to 64 addresses that the
planner can open after a start would add up to 600 cycles of columns and go
beyond S, hence the limit. S and T_min above therefore bound every
maintenance stall.

Without the six waits S is 230 cycles in clk_hi and 188 in clk_lo, and T_min
at P = 8 is 29 and 24 cycles. The refresh interval of 3.9 us over 48 banks
gives ticks of 89 cycles at 1.1 GHz, below T_min. At that interval and P = 8
the window holds while at most two waits for tRFM or tRFCpb fall into one
stall, so a program that drives every bank to RAAIMT at once during long
steps can miss it. This is a limit of the in-order row queue, where an ACT
that waits for its RFMpb holds every later row command.

Recovery after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~

A channel reset can land while rows are open, refresh is under way and reads
are in flight. After release each PC treats every bank as open, loads every
timer with the larger value over both bins, sends PREA and one REFab, ignores
``rddata_valid`` while its read tracker is empty (so reads from before the
reset are dropped), and reports ready after RL_MAX more cycles. The generator
starts only when all eight partitions report ready.

Read-return pipeline
~~~~~~~~~~~~~~~~~~~~

A read burst at the partition pins must reach the top's merge buffer within 8
cycles, so that stop-on-fail halts the generator at a known address. The
pipeline uses 7 and keeps 1 in reserve for timing fixes.

===== =============================================== ================================
cycle stage                                           place
===== =============================================== ================================
1     DFI input register                              partition, DFI edge
2     repair remap, expected data from the tag        partition
3     compare and per-lane OR over 8 beats            partition
4     fail vector output register                     partition, inner edge
5     column hub register                             top, centre strip below the partition
6     merge buffer lookup against every entry         top, beside the PC's SRAM
7     accumulate into the matching or a new entry     top, beside the PC's SRAM
===== =============================================== ================================

The lookup first shared cycle 6 with the accumulate, and the address at the
partition pins was compared with all 44 entries in cycle 5. In the first
routed layout that compare, fed over the wire from the partition, was the
worst setup path after the clock tree. The hub register now only takes the
record, and the lookup has a cycle of its own. Stop on fail still takes the
record from the hub register, so it sees a fail in cycle 5 as before.

An assertion in each partition checks that a fail record leaves three cycles
after its read data is registered, and assertions in the top check the three
top stages.

Top
---

================================ ==================================================
unit                             function
================================ ==================================================
``hte_ahb_slave``, ``hte_regs``  AHB-Lite port, ID, STATUS, IRQ and BIN on ``hclk``
``hte_cdc_bridge``               request and acknowledge between ``hclk`` and the channel clock
``hte_bin_ctrl``                 speed-bin switch sequence
``hte_clk_root``                 root clock gates at the west edge
``hte_top_core``                 channel-domain registers, step control, refresh ticks
``gen_*``                        algorithmic address and command generator, two program SRAMs
``bmp_*``                        column hubs, merge buffers, bitmap SRAMs, overflow counters
================================ ==================================================

Generator
~~~~~~~~~

Two program SRAMs of 256 x 64-bit instructions run ping-pong. The host loads
one while the sequencer runs the other. The sequencer walks march elements
over address ranges and emits one row command and one column command per
cycle. Rows are opened ahead of their columns so that a bank-group-interleaved
element runs one column per cycle with every ACT and PRE hidden. The stream is
broadcast to all 16 PCs with a per-PC enable mask, and the generator issues a
word only while every enabled PC has a credit for that queue. The stream
travels at most about 350 um from the die centre to a column hub, with one
register stage in each hub.

Merge buffer
~~~~~~~~~~~~

Per PC, a merge buffer keyed by bitmap address ORs incoming lane fail
vectors. Evicted entries are written to the PC's SRAM by read-modify-write,
which takes two cycles of the single port, so the buffer drains at most one
entry every two cycles. Zero fail vectors never enter it.

Read records cannot be stalled once the RD has issued. When a buffer's
occupancy reaches its high-water mark H, ``fail_hold`` stops RD issue in every
partition. The skid S is the number of records that can still arrive, one per
cycle at most:

======================================================== ======
term                                                     cycles
======================================================== ======
occupancy to ``fail_hold`` register at the merge buffer  1
column hub register                                      1
partition input register                                 1
issue decision (the last RD already decided)             1
DFI output register                                      1
read latency RL_MAX                                      44
return stages 1 to 7                                     7
S                                                        56
======================================================== ======

RL_MAX is the larger cycle count over both bins: DRAM and PHY read latency is
largely fixed in nanoseconds, so the faster bin has more cycles. The engine
supports read latencies up to 40 ns, which is 44 cycles at 1.1 GHz and 32 at
800 MHz. During the skid the buffer evicts at least floor(S / 2) = 28
entries, so it grows by at most 28 beyond H. The high-water mark is the
working set of a bank-group-interleaved march over 16 banks, H = 16, and each
buffer holds H + 28 = 44 entries. A record that still finds the buffer full
is counted in the PC's overflow counter, which must read zero after every
test.

Step end and clear
~~~~~~~~~~~~~~~~~~

A step ends when the generator has met END and every partition and the top
have drained, and then every merge buffer is flushed to its SRAM before step
done is set. A clear invalidates the buffers and writes all 256 words of
every bitmap SRAM. AHB access to a bitmap while a step, flush or clear runs
gets an immediate ERROR response, so the read-modify-writes always own the
port during a step and the AHB port never waits on a step that cannot end (a
stack that never returns a read strobe, for example).

Stop on fail
~~~~~~~~~~~~

The first fail record that reaches the top stops the generator and latches the
failing PC, its bitmap address and the sequence number of the failing RD. The
generator issues no further column, lets the issued ones finish, and closes
every row with PREA. With every bank closed, per-bank refresh continues while
the host studies the fail, for as long as it takes.

Clocks and modes
----------------

========== ============ ========= ========================== ====================
clock      source port  period    setup / hold uncertainty   relation
========== ============ ========= ========================== ====================
clk_hi     ``clk_hi``   0.909 ns  27 / 8 ps                  asynchronous to all
clk_lo     ``clk_lo``   1.25 ns   38 / 8 ps                  asynchronous to all
hclk       ``hclk``     2.5 ns    75 / 8 ps                  asynchronous; AHB-Lite
scan_clk   ``scan_clk`` 10 ns     none / 8 ps                scan shift only
========== ============ ========= ========================== ====================

The modes are ``func_hi``, ``func_lo`` and ``scan_shift``, closed on one
layout at the slow (SS, 0.63 V, 100 C) and fast corners.

Clock muxes
~~~~~~~~~~~

Each partition and the top select clk_hi or clk_lo through their own
glitch-free mux, nine in all. A mux is three clock-gate legs (clk_hi, clk_lo,
scan_clk) into one OR. The clk_hi and clk_lo leg enables are synchronized on
their own clock and interlocked, so a leg opens only after the other has
closed, and each enable is taken by the gate's latch while its clock is low.
The legs also carry the level's run enable, so the mux legs are the trunk
gates and no separate trunk gate adds insertion delay. The scan leg is opened
by ``test_mode``. A second pair of legs without the run enable gives a small
free-running branch for the configuration registers, the refresh tick and the
bridge's receivers.

After the muxes the channel clock is one synchronous domain across the
hierarchy. The SDC creates both PLL clocks on their ports and uses case
analysis on the mux legs to pass clk_hi in ``func_hi`` and clk_lo in
``func_lo``, so paths between partitions and top are timed as one clock.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both PLL clocks reach nine muxes and would toggle whether selected or not, and
most idle power lies in those distributions and the trunks after each mux.
The engine therefore gates at three places:

- Root gates. Each PLL clock passes a clock gate at the west edge that also
  drives the first trunk segment. The gate of the unselected clock is closed.
- Trunk gates. The mux legs carry the run enable, which opens two cycles
  before the first command of a step and for refresh and maintenance.
- Leaf gates. Synthesis infers clock gates for wide enabled registers.

The idle ratio, standard-cell power with the engine configured, all clocks
running and no step active, against full load in ``func_hi``, must be at most
15%.

Speed-bin switch
~~~~~~~~~~~~~~~~

The switch is refused unless no step is active. ``hte_bin_ctrl`` holds
refresh, waits until all eight partitions and the top report drained, holds
the channel side of the bridge and every run enable, opens the new clock's
root gate, changes ``clk_sel`` at all nine muxes, waits until all nine report
the new selection through synchronizers, closes the old root gate, and
releases the bridge, the run enables and refresh. Each level keeps a timing
register set per bin, so nothing is reprogrammed.

Resets
~~~~~~

``rst_n`` resets the channel domain and ``hresetn`` the ``hclk`` domain, each
asserted asynchronously and released through a synchronizer at each level.
ASAP7 scan flops have no asynchronous reset, so every other register uses a
synchronous reset or none, with one exception. The clock control (the bin
register, the root-gate enables and their synchronizers, and the mux leg
enables) is held in non-scan flops with asynchronous reset, reset only by the
engine reset, the state in which both resets are asserted. The engine reset
selects clk_hi with both root gates open. Clocks keep running through every
reset. The behaviour of each reset alone is given in the interface document,
section Resets.

Floorplan
---------

The outline is a wide rectangle of about 4.5:1. The partitions sit in two
rows of four. The south row (``u_ch0`` to ``u_ch3``) is R0 with its DFI edge
on the die's south edge, and the north row (``u_ch4`` to ``u_ch7``) is MX
with its DFI edge on the north edge. MX keeps the west-to-east pin order, so
both rows show the same PHY slice order (see *DFI pin order*). Clock and
AHB-Lite pins are on the west edge.

============================== =====================================================
region                         contents
============================== =====================================================
port buffer strips, 4 um       the top's buffer on each DFI port, along both long edges
partition rows                 four partitions each, plain channels of at most 12 um
centre strip, about 55 um      per column, four bitmap SRAMs in two facing pairs, their
                               merge buffers and the column hub; the generator and its
                               two program SRAMs at the die centre
west strip, about 35 um        AHB slave, registers, bridge, bin control, root gates,
                               ``hclk`` test bypass, the ``hclk`` reset synchronizers,
                               west pins
die centre, south gap          the top's clock mux and the channel reset synchronizer,
                               which it clocks
============================== =====================================================

A partition of 24,000 instances with about 6,900 scan flops needs about
8,300 um2 at 56% utilization, so the partition box is near 170 x 48.6 um
(180 rows of 0.27 um, a multiple of two so that mirrored copies keep rail
polarity). Four boxes and three channels of 12 um give 716 um, and the west
strip brings the outline near 755 um. Two rows, the centre strip and the two
port strips give about 165 um.

Each partition edge carries 1,362 DFI pins (two PCs of 681), about 8 per um
on a 170 um edge, against about 30 tracks per um on M3, M5 and M7. Partitions
route on M1 to M6 and the top on M1 to M7. Sizes from the first synthesis
replace these estimates in the section Measured sizes.

Clock distribution
------------------

Each PLL clock passes its root gate in the west strip and runs east along the
south gap of the centre strip, between the south partitions' inner edges and
the SRAMs, to the die centre. From there a balanced H-tree reaches the four
column centres, and a buffer in each column, midway between the rows and in
the gap between the column's SRAM pairs, drives the clock pins of its south
and north partitions. ASAP7's M7 runs north and south, so the east-west trunk
is routed on M6 and the legs on M5 and M7, all at twice the width and spacing
(rule ``clock_trunk``). Repeaters (``BUFx16f``, SLVT) stand at most 150 um
apart, with one right after the root gate. The flow builds this tree from
placed buffers in ``flow/sabaean_hte/clock_tree.tcl`` and keeps the tree
builder and timing repair off it.

The top's own mux sits at the centre. It hangs on a chain of five buffers
there, so that the top's registers get their clock about as late as the
partitions' registers do through the H-tree and their own trees, which keeps
hold repair on the paths between the levels small. The tree builder then
builds the top's register tree from the mux output, with the SRAM clock pins
on it, and the trees of ``hclk`` and ``scan_clk``. The scan clock has a chain
of its own for the same reason: each partition's ``scan_clk`` pin sits behind
six buffers beside it, which the tree builder balances with the top's scan
leg. Without them the partitions shifted about 350 ps (FF) ahead of the top's
registers, and the hold repair of the scan test's capture on the partitions'
outputs into the hubs took those paths' setup in ``func_hi``. Synthesis maps each mux's
OR to its smallest gate, so the flow moves it beside the mux legs and sizes
it up before the tree is built.

The first estimate of the worst path was 563 ps against the insertion limit
of 600 ps, with 620 um of wire. The measured outline put about 975 um of wire
between the root gates and the far partitions, and the layout shows the cost:

=========================================== ============ =========================================
segment                                     estimate     first layout, SS, late
=========================================== ============ =========================================
clock port, root gate                       46 ps        about 100 ps
trunk and H-tree to a partition clock pin   267 ps       about 420 ps
mux leg gate and OR                         100 ps       about 60 ps
partition tree                              150 ps       about 320 ps
flat, latest register, against 600 ps       563 ps       751 ps (fast corner 526 ps)
=========================================== ============ =========================================

The segments come from the timer at clock tree synthesis, the total from the
flat check on the layout of run r14 (804 ps on the first routed layout, run
r12). The insertion limit is therefore not met at the slow corner. The
partition's tree for 15,400 registers and the wire across the die each take
more than the estimate allowed them. The skew across partitions and top was
79 ps in func_hi and 89 ps in func_lo, against 100 ps, and at most 33 ps
inside a partition, against 80 ps.

Power grid and IR drop
----------------------

The static drop limit is 3% of the supply per rail, shared out between the
levels because their drops add: 1.0% inside a partition and 2.0% at the top.
Each SRAM macro is assumed to draw 3 mW. The partition grid ends on M6 with
its supply pins there. The top grid ends on M7 with its supply pins there,
and reaches the partitions' M6 pins with M7 straps of 0.544 um at a 10.8 um
pitch. The IR analysis feeds the top at the points where a chip-level M8 grid
with a 21.6 um pitch crosses those straps. The pitch is an estimate: about
0.6 W over the die, with M7 taking a third of the top's 2% share.

Budgets
-------

======================= ======================================================== ==========================
item                    budget                                                   held by
======================= ======================================================== ==========================
IR drop, static         1.0% in a partition, 2.0% at the top                     sign-off at each level
skew                    80 ps in a partition, 100 ps across partitions and top   project script, flat
insertion delay         600 ps from clock pin to any flop, both functional modes project script, flat
SLVT share              at most 35% of instances                                 project script
partition utilization   56%                                                      project script
idle ratio              at most 15% of full load in ``func_hi``                  project script, two bench runs
DFI port delay          360 ps at 1.1 GHz, 500 ps at 800 MHz, from mean arrival  sign-off limits
AHB-Lite port delay     1.25 ns each way, from mean arrival                      sign-off limits
read burst to merge     8 cycles, 7 used                                         RTL assertions
throughput              563 GB/s                                                 testbench figure
======================= ======================================================== ==========================

The DFI and AHB budgets count from the mean clock arrival at the port
registers, so the insertion delay is not part of the port path. The PHY's
DFI clock must be aligned to that mean arrival at integration.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location
after a first global placement. Each partition has two chains. Top-level
chain 2k + c runs through chain c of partition k and then through a share of
the top's own flops, ``hclk`` flops included, which shift on ``scan_clk``
through the ``hclk`` test bypass. The clock-control flops and the first stage
of every synchronizer are not on a chain.

Verification
------------

The protocol models (Murphi) check the HBM3 bank command protocol and the
scheduler pipeline before the scheduler is trusted. The Python reference model
gives the column stream, the expected data and the expected bitmap of a
program. The self-checking top-level testbench is written from this
specification and the interface document, with a stack model that checks
every DFI timing rule and injects lane faults.

RTL freeze
----------

The RTL is frozen at commit 6e68935. Its last changes answer the long paths
of the first routed layouts: the merge buffer's lookup stage and the column
hubs' own copies of the resets, requests and status (run r15), and the hold
and channel reset taken again beside the step controller and the channel
register block (top sign-off timing of r14). From here an RTL change needs a
reason from a timing or sign-off report, a design review finding or a failing
test, and its commit names that reason.

Changes after the freeze:

- The partition's simulation checks (the fail record's timing in the data
  path, the read tracker's overflow and command checks) start with the first
  reset that they see, as the merge buffer's checks already did. The reason is
  the top's gate-level sign-off runs, which simulate the partitions from their
  RTL from a random start and stopped on these checks before the reset had
  reached the partitions. Synthesis does not read the checks: the partition's
  netlist is unchanged byte for byte, and so is its layout.

Measured sizes
--------------

The first synthesis, at the slow corner with registers kept by name, gave
these counts. The partition is more than twice the estimate at any value of
``BANK_TIMERS``; the read tracker (46 tags of 46 bits per PC, for RL_MAX), the
two 320-bit DFI data paths per PC and the bank state dominate it. The top's
own logic is nearly ten times its estimate, almost all of it the sixteen
merge buffers of 44 entries that the skid derivation requires.

================================== ============== ============ ==================
design                             instances      registers    source
================================== ============== ============ ==================
partition, ``BANK_TIMERS`` = 48    62,007         16,117       synthesis for area
partition, ``BANK_TIMERS`` = 48    63,471         17,250       flow settings, func_hi SDC
partition, ``BANK_TIMERS`` = 32    51,348         14,297       synthesis for area
partition, ``BANK_TIMERS`` = 48    64,580         17,246       flow settings, after the drained fix
partition, ``BANK_TIMERS`` = 32    54,689         15,426       flow settings, after the drained fix
top, own logic                     141,796        44,622       flow settings, partitions as blocks
top, one PC's bitmap capture       about 7,500    2,359        per merge buffer
top, generator                     about 13,500                row planner 8,800 of it
================================== ============== ============ ==================

``BANK_TIMERS`` is therefore set to 32, the value in the accepted range whose
partition comes nearest 24,000 instances. A 12-high stack is then tested one
SID group of two SIDs at a time, with ``SID_BASE`` selecting the group.

Measured floorplan
~~~~~~~~~~~~~~~~~~

The floorplan generator sizes the partition box from the synthesized area at
56% utilization and takes the even row count that brings the outline nearest
4.5:1. With the measured sizes the partition box is 249.7 x 81.5 um (298 rows)
at ``BANK_TIMERS`` = 48 and 234.1 x 72.4 um (264 rows) at 32. The outline is
1073.1 x 238.1 um (4.51:1) with channels of 11.66 um, port strips of
4.32 um and a centre strip of 66.4 um, in which the top's cells fill 50% of
the area beside the SRAMs. The estimates in the section Floorplan above are
the plan's starting point and are kept for the record.
