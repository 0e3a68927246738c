Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added four cases (S1 to S4), and the protocol models added
their own findings (M rows). Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write element ends with WR to bank 15 in the issue register. The first RD of the next element, to bank 0, sees ready bits from before that WR and a bypass that compares banks only, so it breaks tWTR. ACT after ACT (tRRD, tFAW), same-group columns (tCCD_L) and RD then WR (tRTW) fail alike.
     - serious
     - The issue-register compare covers every timing class that one command starts: same bank, same bank group, any ACT with the tFAW window, change of column direction.
     - stack model timing checks in every bench run; unit bench of ``pc_control``; Murphi pipeline model
   * - R2
     - One stuck DQ lane makes every read of a bank-group-interleaved march fail at 16 rotating bitmap addresses. A small buffer misses on every record and drains at 0.5 per cycle, and the reads in flight when it holds the generator are dropped.
     - serious
     - ``fail_hold`` stops RD issue at a high-water mark of 16; the skid of 56 records is derived at RL_MAX over both bins; each buffer holds 16 + 28 = 44 entries; overflow counters must read zero.
     - bench run ``dense`` (16 and 48 banks, RL 44, stop on fail off)
   * - R3
     - A single failing read leaves its record in a merge buffer that nothing evicts, so the bitmap reads 0 and the stale entry lands in the next step after a clear.
     - serious
     - Step done waits for drained and a flush of every buffer; clear invalidates the buffers; AHB bitmap access during step, flush or clear is answered with ERROR.
     - bench run ``clear``
   * - R4
     - A bin switch right after a read step changes the clock while read data and fail records are still in flight; a refresh timer loaded in clk_lo cycles expires early in clk_hi.
     - serious
     - The switch holds refresh and waits for drained from every partition and the top.
     - bench run ``binswitch``; the bin-switch pulse bench
   * - R5
     - A configuration write issued just after the switch request reaches the partition while the top and the partition run different clocks.
     - serious
     - The bin control holds the bridge's channel side and every run enable until all nine muxes acknowledge.
     - bench run ``binswitch`` (write during the switch, read back after)
   * - R6
     - Leaving scan shift with both root enables at 0, or powering up with both mux enables at 0, leaves no channel clock; a bin reset by ``rst_n`` in func_lo freezes the clk_lo legs.
     - serious
     - Clock control in non-scan asynchronous-reset flops, reset only by the engine reset to clk_hi with both roots open.
     - four-state reset check (``make reset-sim``: engine reset, return from scan shift, each reset alone); bench run ``rstn``
   * - R7
     - ``rst_n`` just after a refresh: the reset timers see every bank idle and an ACT follows the refresh far too early; open rows stay open; reads in flight return into an empty tracker.
     - serious
     - Recovery sequence after release; DFI valids forced low during reset; the generator waits for all eight ready.
     - bench run ``rstn``
   * - R8
     - A long read march keeps rows open in every cycle, so a due REFab can neither wait nor close the rows.
     - serious
     - REFpb to unreferenced banks during steps; a due REFab, or P - 1 owed REFpbs with no bank to refresh, raises a maintenance request, for which the generator finishes its address and sends PREA (first sending its opened columns when none has gone since the last resume); the stall counts in the throughput. An RFMpb goes to the closed bank of a queued ACT ahead of the row queue head, so RFM bursts do not hold the queue for tRFM each in turn. The window holds from the minimum tick interval derived in the plan (section Refresh window).
     - bench run ``longstep``; unit bench of ``pc_control`` (RFMpb bursts under per-bank refresh); Murphi bank protocol model; directed runs ``staggered`` and ``starve`` (``make regress``)
   * - R9
     - The clk_hi path to a far flop priced at about 621 ps against 600.
     - serious
     - Run enable in the mux legs, scan bypass as a third leg, root gate drives the first trunk segment, wide M7 trunk; priced at 563 ps. The mux's OR is placed beside its legs and sized up before the tree, since synthesis left an ``OR3x1`` far from them.
     - ``make targets`` on run r14: 751 ps at SS and 526 ps at FF (open, see R15); skew 79 ps across levels and 33 ps in a partition (met)
   * - R10
     - 24,000 instances with about 6,900 scan flops do not fit the first partition box.
     - serious
     - Partition near 170 x 48.6 um, outline near 755 x 165 um.
     - first synthesis cell area; placed-design check of utilization
   * - R11
     - ``scan_clk`` reached flops only through the channel muxes, so the ``hclk`` flops were unclocked in scan shift.
     - serious
     - A test bypass on ``hclk`` at the west edge.
     - scan shift simulation through every chain; sign-off with no unclocked register in ``scan_shift``
   * - R12
     - The DFI budget timed from the clock pin leaves about -150 ps.
     - rejected
     - The budgets count from the mean clock arrival (``at_mean_arrival``); the integration notes give the PHY clock alignment.
     - sign-off ``sdc`` and ``slack`` on the DFI ports, both functional modes, SS and FF
   * - R13
     - A top grid on M8 and M9 would use metal above the top's layers.
     - minor
     - The top grid ends on M7, fed at the crossings of a chip M8 grid.
     - sign-off ``ir`` with those sources
   * - R14
     - The top's instance count left out about 11,000 port buffers.
     - minor
     - Counted separately; sizes corrected from the first synthesis.
     - cell counts recorded in the plan, section Measured sizes
   * - S1
     - A PRE queued ahead of the last RD of its row issues while ``fail_hold`` stops RDs, the RD can never issue, its credit never returns and all 16 PCs stop.
     - serious
     - A PRE carries the sequence number of its row's last column and waits until that column has issued and tRTP or tWR has run out.
     - unit bench of ``pc_control``; Murphi bank protocol model; bench run ``dense``
   * - S2
     - After stop-on-fail the generator never reaches a row boundary, so urgent refresh of open banks is never served.
     - serious
     - After a stop the generator lets the issued columns finish and closes every row with PREA; refresh then continues to closed banks.
     - bench run ``stopfail`` (stop held beyond the postpone window)
   * - S3
     - The skid sized from the slower bin's cycle count drops records in func_hi, where the same nanoseconds are more cycles.
     - serious
     - The skid uses RL_MAX = 44 cycles, the larger count over both bins.
     - bench run ``dense`` at RL 44 in func_hi
   * - S4
     - A bitmap access during a step holds ``hreadyout`` low until the step ends, which never happens if a read strobe is missing.
     - serious
     - A bitmap access during a step, flush or clear gets an immediate ERROR; STATUS[4] shows the bitmap busy.
     - bench run ``clear`` (access during a step)
   * - M1
     - A column of the next step whose row is still open can issue before the step-end PREA. The PREA then forgets it or the last sequence number is overwritten, and a later PRE or PREA waits for ever.
     - serious
     - The generator sends no column after a PREA until that PREA has issued in every enabled PC (steps start only after drained; maintenance resumes only on the acknowledgements). The rule stands in the interface document, section Where requests meet.
     - Murphi models, switch ``COLUMNS_PASS_PREA`` shows the deadlock; bench runs ``workload``, ``longstep`` and ``stopfail`` cross step ends and maintenance with the stack model's checks
   * - M2
     - A PRE or PREA issued in the same cycle as the last RD of its bank, inside tRTP, or taking the previous step's column 0 as its own.
     - serious
     - PRE and PREA wait for tRTP or tWR of their banks and count only the columns issued since the last PREA.
     - Murphi bank protocol model, switches ``PRE_IGNORES_RTP_WR`` and ``LAST_SEQ_KEPT_AT_PREA``; unit bench of ``pc_control``
   * - R15
     - With the measured sizes the outline grows to about 1073 x 238 um, so the worst clock wire from the west pins to a far partition is about 975 um instead of 620. At the plan's pricing of 0.43 ps/um that is about 716 ps of insertion against 600, and the command stream reaches the farthest hub over about 410 um instead of 350.
     - serious, open
     - A faster trunk was built: SLVT ``BUFx16f`` repeaters at most 150 um apart on M6 and M7 at twice the width and spacing, a buffer right after each root gate, and the top's mux on a delay chain at the centre so that the levels stay within the skew limit. It reached 804 ps (r12) and 751 ps (r14) at SS; a partition tree with a higher slew aim did not shorten the partition's 320 ps. Left are a clock entry nearer the die centre, which the west-edge clock pins rule out, and a smaller partition.
     - ``make targets`` (runs r12, r14); ``signoff/pending`` row ``insertion_delay``

Faults found after layout
-------------------------

Eleven faults were found at the ports of the laid-out design, after RTL freeze.
Each row names the broken rule, the mend and the test that fails on the RTL
before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - Case
     - Mend
     - Test
   * - F1
     - A march "write down, read up" over shared banks: a planned PRE overtook an older ACT whose address came before the PRE's last column, and all 16 PCs stopped.
     - A PRE passes older ACTs in the generator's row queue only when its last column comes before the head's address.
     - directed run ``shared`` (the case and 24 random programs on one range)
   * - F2
     - Columns sent after a maintenance resume overtook the PREA in PCs that had not asked, and a PRE then waited for ever.
     - The generator resumes only when every enabled PC holds all its row credits again; a PC holds a column until an older queued PREA has issued.
     - directed run ``staggered``; unit bench of ``pc_control``
   * - F3
     - Maintenance every 544 cycles met every priming after a resume, so no column went between stalls.
     - A pause that meets the priming first sends the columns of up to four addresses whose rows are open; the plan bounds its stall within S (section Refresh window).
     - directed run ``starve``; the limit of four by the unit bench ``top_core`` (16 addresses in one such pause without it)
   * - F4
     - A power-up state of the AHB slave held HREADYOUT low through the reset and replayed a random access.
     - The raw ``hresetn`` clears the slave's state.
     - unit bench ``top_ctl`` (32 forced states); four-state reset check
   * - F5
     - A channel reset could end a bridged transfer OKAY with stale data, and let STATUS[7] fall before STATUS[5] rose.
     - Acknowledge is kept through the reset, and the status levels are taken a register after their synchronizer.
     - unit bench ``cdc_bridge`` (blocked 200 ps late, 500 reset timings)
   * - F6
     - RFM counts stayed with the timer sets when SID_BASE moved them.
     - A SID_BASE write that changes its value makes every bank due for RFMpb.
     - unit bench of ``pc_control``
   * - F7
     - A second RFMpb to one bank two cycles after the first, with tRFM of 1 to 3.
     - The due bits clear with the RFMpb in the issue register, and the early candidate is compared with the last cycle's RFMpb.
     - unit bench of ``pc_control``
   * - F8
     - A refused BIN write showed in STATUS[9] one cycle late.
     - STATUS[9] also reads the refusal pulse.
     - unit bench ``top_ctl``
   * - F9
     - A larger tRC or tRAS written during a step let open rows meet tRCD and tRAS early.
     - An ACT loads a fixed start value, and every rule keeps the smaller of its old and new value.
     - unit bench of ``pc_control``
   * - F10
     - ``hresetn`` 0.1 to 7 ns after the release of ``rst_n`` cleared the bridge's request phase after the channel side had taken it over, and the channel side ran the last bridged transfer again.
     - Only a channel reset clears the request phase, in every cycle in which the ``hclk`` side sees the block, and the channel side takes the phase over only after a flag that rises with the last clear has come back.
     - unit bench ``cdc_bridge`` (96 timings of ``hresetn`` 0 to 12 ns after ``rst_n``; 55 replays on the earlier RTL)
   * - F11
     - A second ``rst_n`` 4.5 to 9 ns after the release of the first let the channel side leave its drain on the echo of the first block, and carry out a write answered ERROR once or twice after the resets.
     - The ``hclk`` side sees ``rst_n`` through a reset synchronizer of its own, which holds the echo low from the reset's fall until two ``hclk`` edges after its rise; the channel side leaves its drain only on an echo that rises after it has read it low since its reset.
     - unit bench ``cdc_bridge`` (11,286 timings: a write 0 to 16 ns and a second ``rst_n`` of 0.3 to 3 ns 2 to 16 ns after the release of ``rst_n``, of the engine reset, or of ``rst_n`` with ``hresetn`` between, in both bins; 448 faults on the earlier RTL)

Weaknesses of these mends that no test covers:

- The PC's hold of a column behind a queued PREA compares the low five bits of
  the sequence distance, which is enough only while every enabled PC receives
  every column, as it does within a step.
- A PRE still lets a later column of its own bank and row go first. That is
  within the DFI rules but is the same kind of overtaking as F2.
- After a SID_BASE write that changes its value every bank is due at once,
  the plan's worst case for the refresh window.
- The bridge's unit bench samples every synchronizer input on the clock
  edge, as two-state simulation does, so a metastable first stage that
  resolves either way is not simulated; the mend of F11 rests on the echo's
  low phase of at least one ``hclk`` cycle (2.5 ns), which a channel clock of
  800 MHz or faster samples at least once.
- The ``starve`` run reproduced the fault on the earlier RTL only for starts
  468 to 481 ns after the tick write; a change of the AHB write latency can
  move that window, and the run then checks only that the step completes.
- The stack model of the top-level bench checks each distance against the
  timing value in force, so no top-level run writes timing during a step.

Coverage and mutants
--------------------

Sign-off measures coverage and mutants on the sign-off bench
(``tb/sabaean_hte_tb.sv``, twelve runs). Four of its runs begin with a sweep
of every partition (``+sweep=registers``, ``lanes``, ``hold`` and
``refresh``) from an engine reset of their own, ahead of the run's own test.
Until run r19 the sweeps were the four runs of an extra bench, which counts
for both checks but not at a release, and that run showed that they alone
caught 11 of the 30 mutants over all modules. The older figures below give
the sign-off bench alone and with the extra bench. Coverage comes from
``signoff run signoff/sabaean_hte.toml --only lock,design,bench,coverage,mutants``
at commits c40c486 and 698c528, which gave the same figures (the top's whole
runs of r17 and r19 passed coverage again, with 96.7% and 93.9% from the
sign-off bench alone); the mutants from the top's whole run of r19, on the
benches of edc9b3b, and from the same ``--only`` run on the merged bench.

============================ ========== ============== ================= ================
check                        bar        sign-off bench with the extra    merged bench
                                        (r19)          bench (r19)
============================ ========== ============== ================= ================
lines                        90%        96.7%          97.5%             97.5% (2070 of
                                                                         2124)
branches                     90%        93.9%          95.9%             95.9% (862 of
                                                                         899)
mutants over all modules     26 of 30   16             27                27
mutants in control logic     14 of 20   14             17                17
============================ ========== ============== ================= ================

On the RTL of run r20 (016d9c6), after the nine mends, the same ``--only``
run gives 97.6% of lines (2135 of 2187), 96.1% of branches (887 of 923) and
27 of 30 and 17 of 20 mutants at the top. The partition's whole run of r20
gives 100% of lines, 98.5% of branches and 27 of 30 and 14 of 20 mutants.

The top's whole run of r21 drew the same mutants and left the same six
survivors as that ``--only`` run:

- ``gen_row_planner.sv:343``, bit 3 of ``emit_open_last`` set in the cycles of
  a reset or clear. The register is loaded again before the emit stage is
  valid, so we expect no output to change.
- ``gen_engine.sv:337``, ``drain_primed`` inverted, so a pause sends its
  opened columns in full flow and not after the priming. The directed run
  ``starve`` (``make regress``) is the test of that rule. It is not in the
  sign-off run list, so sign-off does not count it.
- ``pc_recovery.sv:45`` and ``row_target[24]`` at ``u_ch6.g_pc[0]``, as in
  r17. The unit bench of ``pc_control`` now drives RFMpb at RAAIMT 2 across
  every timer set, and a copy of the design with the count reset of timer set
  24 inverted fails it (SID 1 bank 8 over RAAIMT without RFMpb).
- ``run_tail`` held at ``u_ch7``, as in r17. Only power shows it.
- bit 2 of ``cols_issued`` at ``u_ch3.g_pc[0]``. A PREA is held by this count
  alone only when no column has issued since the last PREA and its columns
  still wait, which needs tRCD above tRAS. The unit bench of ``pc_control``
  now has that case, and a copy with the bit inverted fails it (a precharge
  before its column).

The partition's whole run of r20 left the three survivors of r17 over all
modules and six in control logic: the five of r17 and bit 3 of the
decrement at an ACT in ``act_quiet_count`` (``pc_bank_timers.sv:66``). At an
ACT that count takes the larger of its decremented value and the new load,
so the mutant only makes ``drained`` rise up to eight cycles late. No
document bounds how soon ``drained`` follows the last timer, and no bench
checks it. The same fault in the decrement without an ACT never lets the
count reach zero, and the unit bench of ``pc_control`` fails on that copy.

The mutants showed that the bench's own tests read the bitmaps of one to six
PCs a step and take their timing from the bench's own record of the writes,
so a fault that touches one PC or one configuration register passes them.
The sweeps were written for these cases:

- ``registers``: every timing register of both bins, REFRESH, RFM, SID_BASE
  and both repair registers of all eight partitions written with values of
  their own and read back, then a step of a SID outside the group, which every
  partition must refuse with ERRORS set and no command at the port.
- ``lanes``: both spares of every PC in use and fails in all sixteen bitmaps,
  a clear cut short by ``rst_n`` and then both spares of every PC on lane 0.
  The clear after that step must leave every checked word zero. A last step
  reads each address twice in consecutive cycles with the two reads failing
  complementary lanes, so every entry of every merge buffer evicts each lane
  both from its own flags and from a record that merges as it leaves. The
  words that show this are read back at PCs 3 and 12.
- ``hold``: every read fails while the addresses rotate over 32 banks, so
  the merge buffers reach their high-water mark. All sixteen PCs must read in
  exactly the same cycles, and STATUS read during the flush must show the step
  active and the bitmaps busy.
- ``refresh``: no REFpb while REFRESH_TICK is 0, one REFpb a tick while idle
  and over a whole step, and no bank refreshed twice in one round.

With 32 timer sets no buffer overflows even with the hold disabled, because
at most 32 bitmap addresses are open at once against 44 entries. A disabled
hold at one hub or one partition is therefore seen only as PCs that leave
step.

On the lockstep benches of 54ab660, which hold the two PCs of each channel to
the same DFI commands in the same cycles, ``signoff run
signoff/sabaean_hte.toml --only slack,mutants`` (run r17) caught 26 of the 30
mutants over all modules (16 by the sign-off bench alone) and 16 of the 20 in
control logic (13 by the sign-off bench alone). The top's whole run of r18
drew the same mutants on the benches with the bitmap checks below and caught
27 and 17 (16 and 14 by the sign-off bench alone), and the whole run of r19
gave the same. Both bars were met, and at a release, where the sign-off bench
alone counts, the control bar was met and the one over all modules missed.
With the sweeps in the sign-off bench, ``--only
lock,design,bench,coverage,mutants`` in run r19 caught 27 and 17 with the
same six survivors, all by the sign-off bench, so both bars now hold at a
release. The equivalence proof of survivors
was not tried: sign-off's Yosys had not finished within its time-out. On the
earlier benches five of the 30 had survived, one short of the bar. The
survivors of r17 over all modules:

- ``gen_row_planner.sv:272``, a bit of ``emit_open_last`` forced in the
  cycles of a reset or clear only. The register is loaded again before it is
  used, so we expect no output to change.
- ``bmp_merge.sv:166``, bit 4 of a merge entry's lanes dropped from the
  eviction word at hub 2, PC 2 (PC 12). No checked word of PC 12 held lane 4
  in any run. The last step of the ``lanes`` sweep now catches
  it (r18: ``bitmap 12 word 0x47 is 0xffffffffef``).
- ``pc_recovery.sv:45``, recovery at ``u_ch3.g_pc[1]`` ends a cycle early.
  Every read issued before the reset has returned by then.
- ``gen_engine.sv:425``, the previous maintenance request of PC 11 read as
  low. The request falls in the cycle after its acknowledge, so the edge
  detector sees the same edges.

The four control survivors:

- ``row_target[24]`` inverted in the RFMpb reset of the activation count at
  ``u_ch6.g_pc[0]``. Timer set 24 is a SID 1 bank, and no run sends RFMpb
  to SID 1.
- ``bitmap_write`` of hub 3 stuck at 0 (``hte_col_hub.sv:244``). The only
  bitmap write in any run was the one refused during a step. The ``clear``
  run now writes a word at PCs 0, 3, 12 and 15, one in each hub, reads it
  back and checks that the clear empties it, and catches the mutant (r18).
- ``run_tail`` held at 3 at ``u_ch7``, so that partition's trunk clock never
  stops while idle. Only power shows it.
- bit 2 of ``cols_issued`` at ``u_ch3.g_pc[0]``, the count that a PREA
  compares with its mark. No run showed a PREA out of place.

For both bitmap survivors a copy of the design with the fault put in by hand
fails the new checks: the ``lanes`` run with bit 4 dropped at one entry of
PC 12 (entries 0, 8, 21, 29 and 43, from the entry's flags or from the merging
record) and the ``clear`` run with ``bitmap_write`` of hub 3 held low. The
pairs step reads back its words at PCs 3 and 12 only, so a lane dropped at
eviction in another PC's merge buffer would still pass, and the check that a
write of one half leaves the other was seen to fail only together with the
stuck write.

The top's code that no run reaches is 54 lines in 37 branches:

- faults that a correct design never shows: the overflow counter
  (``bmp_pc.sv:179``, ``182``) and the activation count at its maximum
  (``pc_bank_timers.sv:313``);
- settings that no run uses: RAAIMT of 0 (``pc_bank_timers.sv:316``), a
  refresh interval above 255 cycles (``hte_refresh_timer.sv:48``), WAIT above
  255 cycles and LOOP counts of 0 or above 255 (``gen_walker.sv:298``, ``310``,
  ``353``), a wide field counted down across a byte (``gen_field_counter.sv:74``),
  and ``test_mode`` (``hte_hclk_bypass.sv:9``, which the scan shift
  simulation runs on the netlist);
- a step of 65,536 columns or more (``gen_engine.sv:495``, ``498``);
- timing cases: a stop or the end of the program that meets a maintenance
  pause (``gen_engine.sv:346`` to ``368``), a forward from the emit stage
  (``gen_row_planner.sv:245``), the round wrap after an early REFpb at the
  last bank and the REFab count at its limits (``pc_refresh.sv:108``,
  ``201``, ``205``), a deferred tick due in the same cycle as a new one
  (``hte_refresh_timer.sv:76``), a host request that waits for its launch
  and a channel reset during a request (``hte_cdc_bridge.sv:102``, ``107``),
  the bin control waiting between its steps after the engine reset
  (``hte_bin_ctrl.sv:117``, ``120``), and the channel side's ERROR for an
  access that meets the first cycles of a step (``hte_chan_regs.sv:182`` to
  ``191``) with one write decode arm (``291``);
- default arms of complete case statements (``gen_engine.sv:379``,
  ``gen_walker.sv:331``, ``hte_ahb_slave.sv:125``, ``136``,
  ``hte_cdc_bridge.sv:117``, ``212``, ``hte_step_ctrl.sv:178``) and the
  local-register arm of one slave state (``hte_ahb_slave.sv:117``).

The partition's own configuration (``signoff/hte_channel.toml``) runs the same
bench through the top and measures the partition's RTL. The older figures
come from commit 698c528 (coverage) and from ``signoff run
signoff/hte_channel.toml --only lock,design,bench,mutants`` on the benches of
54ab660 (mutants), the merged bench's from ``--only
lock,design,bench,coverage,mutants`` in run r19:

============================ ========== ============== ================= =================
check                        bar        sign-off bench with the extra    merged bench
                                                       bench             (r19)
============================ ========== ============== ================= =================
lines                        90%        98.4%          100% (868 of 868) 100% (876 of 876)
branches                     90%        96.0%          98.5% (319 of     98.5% (323 of
                                                       324)              328)
mutants over all modules     26 of 30   25             27                27
mutants in control logic     14 of 20   14             15 (2 more proved 15 (2 more proved
                                                       equivalent)       equivalent)
============================ ========== ============== ================= =================

The partition's five uncovered branches are the activation count at its
maximum, RAAIMT of 0, the round wrap after an early REFpb and the REFab count
at its limits, as at the top. Both mutant bars are met by the sign-off bench
alone, so they hold at a release too. Before the sweeps joined it, the
sign-off bench alone caught 25 over all modules, one short of that bar.
Before the lockstep check the control mutants missed the bar by one (13 of
20, runs r14 and r16).

The five control survivors are two that drop the synchronized reset from
``compare_valid`` and ``ccd_l_count``, the reset value of ``wtr_l_count``,
bit 0 of the REFab count inverted (``pc_refresh.sv:202``) and ``issued_pre``
stuck at 0 (``pc_scheduler.sv:99``). Three of the 30 survive over all
modules: the scan leg of the clock mux's clk_lo trunk enable (no bench enters
scan shift), a write address bit of the tFAW history and bit 6 of the tWTR_L
load. The ``lanes`` sweep sets tWTR_L to 70 cycles and still does not
show the last one.

No code is excluded from coverage.
