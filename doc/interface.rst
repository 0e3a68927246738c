Interface of sabaean-hte
========================

sabaean-hte drives the eight channels of one HBM3 stack through a DFI-style
PHY port, with two pseudo-channels (PCs) per channel and one 32-byte burst per
PC per cycle. A host programs it over AHB-Lite, loads a test program, starts a
step and reads back a fail bitmap per PC. This document gives everything that
is seen at the ports and registers. The names of sizes and encodings are those
of ``rtl/common/hte_pkg.sv``.

Ports
-----

Top level (``sabaean_hte``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ====== ========= ==========================================================
port                     dir    width     meaning
======================== ====== ========= ==========================================================
``clk_hi``               in     1         1.1 GHz channel clock from site PLL A
``clk_lo``               in     1         800 MHz channel clock from site PLL B
``hclk``                 in     1         400 MHz AHB-Lite clock
``scan_clk``             in     1         100 MHz scan shift clock
``rst_n``                in     1         channel domain reset, active low, asynchronous assert
``hresetn``              in     1         ``hclk`` domain reset, active low, asynchronous assert
``test_mode``            in     1         1 in scan modes; selects ``scan_clk`` everywhere
``scan_en``              in     1         scan shift enable
``scan_in``              in     16        scan chain inputs
``scan_out``             out    16        scan chain outputs
``ahb_hsel`` ...         in/out           AHB-Lite slave, see below
``irq``                  out    1         level interrupt, ``hclk`` domain
``dfi<k>_pc<j>_*``       in/out           DFI port of channel k (0 to 7), PC j (0 to 1), see below
======================== ====== ========= ==========================================================

The AHB-Lite slave has ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` as inputs, and ``ahb_hreadyout``,
``ahb_hrdata[31:0]`` and ``ahb_hresp`` as outputs.

DFI port, per PC
~~~~~~~~~~~~~~~~

All DFI signals are on the channel clock of the selected speed bin. Outputs
leave a register, inputs enter one. PC p is PC j of channel k, with p = 2k + j.

=================== ====== ===== ====================================================
suffix              dir    width meaning
=================== ====== ===== ====================================================
``_row_valid``      out    1     a row command is on ``_row_cmd`` this cycle
``_row_cmd``        out    24    ``{op[2:0], sid[1:0], bank[3:0], row[14:0]}``
``_col_valid``      out    1     a column command is on ``_col_cmd`` this cycle
``_col_cmd``        out    13    ``{op[1:0], sid[1:0], bank[3:0], col[4:0]}``
``_wrdata_en``      out    1     write data for one burst is on ``_wrdata``
``_wrdata``         out    320   eight beats of 40 lanes
``_rddata_valid``   in     1     read data for one burst is on ``_rddata``
``_rddata``         in     320   eight beats of 40 lanes
=================== ====== ===== ====================================================

Row command codes: 1 ACT, 2 PRE (one bank), 3 PREA (every bank of every SID of
the PC), 4 REFpb, 5 REFab (every bank of every SID), 6 RFMpb. A row command
carries meaning only in the fields it uses: row for ACT alone, and no SID or
bank for PREA and REFab. Column command codes: 1 RD, 2 WR. Bits 3 and 2 of
``bank`` are the bank group. A bank group is a pair (SID, bank[3:2]).

Data bit ``8 * lane + beat`` of ``_wrdata`` and ``_rddata`` is beat ``beat``
of lane ``lane``. Lanes 0 to 31 are DQ, 32 to 35 ECC, 36 and 37 parity, 38 and
39 the redundant lanes.

``_wrdata_en`` rises exactly WL cycles after the cycle in which the WR left on
``_col_cmd`` (WL from the active timing set), one cycle per WR, in WR order.
The stack answers each RD with one cycle of ``_rddata_valid``, RL cycles after
the RD, in RD order. The engine supports RL up to 44 cycles in either bin
(``RL_MAX``, 40 ns at 1.1 GHz) and WL from 2 to 16.

Data on the lanes
~~~~~~~~~~~~~~~~~

A column command carries its address (SID, bank, row, col), a pattern code
and an inversion bit. The 32 DQ bits of beat b (0 to 7) are, before inversion:

=========== ================= ==========================================================
code        name              DQ bit d of beat b
=========== ================= ==========================================================
0           solid             0
1           checkerboard      ``(d + b + row + col) mod 2``
2           row stripe        ``row[0]``
3           column stripe     ``d mod 2``
4           walking one       1 when ``d == (4 * col + b) mod 32``
5           address           bit ``(d + 3 * b) mod 32`` of ``A = {sid[1:0], bank[3:0], row[14:0], col[4:0], 6'b101101}``
6, 7        reserved          as solid
=========== ================= ==========================================================

With the inversion bit set every DQ bit is inverted. ECC and parity are then
computed from the final DQ bits.

ECC. Beats ``2w`` and ``2w + 1`` form codeword w (0 to 3) with 64 data bits
``D = {DQ of beat 2w+1, DQ of beat 2w}``. Place data bit i (0 to 63) at the
i-th position of 1 to 71 that is not a power of two. Check bit ``c[k]`` for k
= 0 to 6 is the XOR of the data bits whose position has bit k set, and
``c[7]`` is the XOR of all 64 data bits and ``c[0]`` to ``c[6]``. ECC lane
``32 + m`` (m = 0 to 3) carries ``c[m]`` in beat ``2w`` and ``c[m + 4]`` in
beat ``2w + 1``.

Parity. In every beat, lane 36 is the XOR of DQ bits 0 to 15 and lane 37 the
XOR of DQ bits 16 to 31.

Repair. Each PC has two repair entries, each with an enable and a logical lane
(0 to 37). On a write, redundant lane ``38 + r`` carries the eight beats of
the logical lane of entry r when entry r is enabled, and zeros otherwise. On a
read, when entry r is enabled, the data received on lane ``38 + r`` replaces
the data of its logical lane before the compare. With both entries on one
logical lane, entry 1 wins.

Read compare. Every read is compared with the data of the same address and
pattern, lane by lane over the eight beats. Fail flag ``lane`` is 1 when any
beat differs. For logical lanes the compare uses the data after repair. For
redundant lane ``38 + r`` it compares the received lane with the data that a
write would have driven on it (the logical lane's data, or zeros when entry r
is off). A read whose 40 flags are all zero is a pass and leaves no record.

Partition inner edge (``hte_channel``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's DFI ports are ``dfi_pc<j>_*`` with the suffixes above. Its
other ports face the top. Every input from the top leaves a register at the
top and every output to the top leaves a register in the partition, except
the clock-control signals, which have synchronizers at the receiving end.

===================== ====== ====== ===============================================================
port                  dir    width  meaning
===================== ====== ====== ===============================================================
``clk_hi``            in     1      PLL A clock after the top's root gate
``clk_lo``            in     1      PLL B clock after the top's root gate
``scan_clk``          in     1      scan shift clock
``rst_n``             in     1      channel domain reset (raw, asynchronous)
``clk_rst_n``         in     1      engine reset, low only while ``rst_n`` and ``hresetn`` are both low
``test_mode``         in     1
``scan_en``           in     1
``scan_in``           in     2
``scan_out``          out    2
``clk_sel``           in     1      0 selects ``clk_hi``, 1 ``clk_lo``
``clk_sel_ack``       out    1      the selection that the partition's mux has completed
``clk_run``           in     1      run enable of the partition's trunk
``refresh_tick``      in     1      one-cycle pulse, one REFpb owed per enabled PC
``fail_hold``         in     1      1 stops RD issue in both PCs
``cfg_req``           in     1      one-cycle configuration request
``cfg_we``            in     1      write when 1
``cfg_addr``          in     8      register word index, see below
``cfg_wdata``         in     32
``cfg_ack``           out    1      one-cycle answer, exactly two cycles after ``cfg_req``
``cfg_rdata``         out    32     valid with ``cfg_ack``
``cmd_row_valid``     in     1      a row stream word this cycle
``cmd_row``           in     40     ``stream_row_t``: ``{op, sid, bank, row, last_col_seq[15:0]}``
``cmd_col_valid``     in     1      a column stream word this cycle
``cmd_col``           in     48     ``stream_col_t``: ``{op, sid, bank, row, col, pattern, invert, seq[15:0]}``
``cmd_pc_en``         in     2      PCs that take this cycle's stream words
``cmd_row_credit``    out    2      one pulse per row queue entry freed, per PC
``cmd_col_credit``    out    2      one pulse per column queue entry freed, per PC
``cmd_maint_req``     out    2      per PC, maintenance needs every bank closed
``cmd_maint_ack``     out    2      per PC, pulse when a PREA has completed and the owed maintenance is done
``fail_pc<j>_valid``  out    1      a fail record
``fail_pc<j>_lanes``  out    40     fail flags
``fail_pc<j>_addr``   out    8      bitmap address ``{sid, bank, row[14:13]}``
``fail_pc<j>_seq``    out    16     sequence number of the failing RD
``sts_drained``       out    1      see Drained below
``sts_ready``         out    1      recovery after ``rst_n`` is complete
``sts_error``         out    1      sticky, a stream word outside the SID group was dropped
===================== ====== ====== ===============================================================

A stream word is taken by PC j when its valid and ``cmd_pc_en[j]`` are both
1. Each PC has an eight-entry row queue and an eight-entry column queue, so
the generator starts with eight credits of each kind per PC.

Drained shows the state of the previous cycle. It is 1 when, for both PCs, both queues are empty, no RD waits for its
data, all write data has left, every bank timer and the tFAW window have run
out, the fail pipeline is empty and the recovery after ``rst_n`` has ended
(``sts_ready``). Owed refresh does not count. The bin switch waits for
drained at every partition and at the top, with refresh held, so nothing is
in flight at the DFI port when the clock changes.

Partition configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reaches these through ``cfg_*``; the host reaches them at AHB address
``0x2000 + 0x400 * k + 4 * index`` for channel k. Every register resets to the
value given.

============ ============ ======================================================================
index        name         fields
============ ============ ======================================================================
0x00 - 0x13  TIMING_HI    timing parameter p at index p, 9 bits each, used in the clk_hi bin
0x20 - 0x33  TIMING_LO    the same for the clk_lo bin
0x40         REFRESH      [0] enable (reset 0), [1] all-bank mode (reset 0), [5:2] postpone limit P (1 to 8, reset 8)
0x41         RFM          [10:0] threshold RAAIMT (reset 1024)
0x42         SID_BASE     [1:0] first SID of the timer sets, 0 to 2 (3 is not allowed, reset 0), applied at every BANK_TIMERS
0x48, 0x49   REPAIR_PC<j> [5:0] lane of entry 0, [6] enable 0, [13:8] lane of entry 1, [14] enable 1 (reset 0)
0x50         STATUS       read only: [0] drained, [1] ready, [2] error, [3] clk_sel_ack
0x51         ERRORS       [0] stream word outside the SID group (write 1 to clear)
============ ============ ======================================================================

Timing parameters, in cycles of the bin's clock: 0 tRCD, 1 tRAS, 2 tRP, 3
tRC, 4 tRTP, 5 tWR (WR command to PRE), 6 tCCD_S, 7 tCCD_L, 8 tRRD_S, 9
tRRD_L, 10 tWTR_S (WR command to RD), 11 tWTR_L, 12 tRTW (RD to WR), 13
tFAW, 14 tRFCpb, 15 tRFCab, 16 tRREFD (refresh to refresh), 17 tRFM, 18 RL,
19 WL. Their reset values are the defaults in the table of the section
Default timing. A value of 0 acts as 1, and WL outside 2 to 16 is clamped to
that range. A timing register written while a step runs applies from when it
takes effect, and no rule is then shorter than the smaller of its old and new
value. RL and WL are written only while no step runs. A postpone limit or
RAAIMT of 0 acts as 1. Refresh that is owed when REFRESH is written may be sent
or dropped. A repair entry whose lane is 38 or above acts as disabled. Indices
that name no register read as 0 and ignore writes. A ``cfg_req`` while the
channel domain is in reset gets no ``cfg_ack``, and a write returns the old
value on ``cfg_rdata``. An ERRORS write in the same cycle as a new error leaves
the error set.

The credit, maintenance and status outputs of the partition are register
outputs. ``refresh_tick``, ``fail_hold`` and the stream words pass an input
register in the partition, so a RD can still enter the issue register in the
cycle after ``fail_hold`` arrives at the pin, and never later.

AHB-Lite port and register map
------------------------------

The slave takes single and burst transfers of 32-bit words (``ahb_hsize`` =
2). Any other size, an unaligned address or an unmapped address gets a
two-cycle ERROR response. ``ahb_hprot`` and ``ahb_hburst`` are ignored.
ID, STATUS, IRQ and BIN are in the ``hclk`` domain and answer with no wait
state. Every other address is a channel-domain resource, which answers through
the clock-domain bridge with wait states, and gets an ERROR while the channel
domain is in reset. Reserved bits read as zero.

================ =============== ==== ================================================================
address          name            kind fields
================ =============== ==== ================================================================
0x0000           ID              RO   0x48544531
0x0004           CTRL            W    [0] start step, [1] clear bitmaps, [2] stop step (write-one pulses, one bit per write), reads as 0
0x0008           CONFIG          RW   [0] program to run (0 or 1), [1] stop on fail (acts at once, also on a running step), [2] irq enable
0x000C           STATUS          RO   see below
0x0010           IRQ             W1C  [0] step done, [1] clear done, [2] bin switch done, [3] request refused
0x0014           BIN             RW   [0] requested bin (0 clk_hi, 1 clk_lo); reads back the current bin
0x0018           PC_MASK         RW   [15:0] PCs that take the command stream, taken at the start of a step (reset 0xFFFF)
0x001C           REFRESH_TICK    RW   [12:0] clk_hi cycles between refresh ticks (reset 0, no ticks)
0x0020           REFRESH_TICK_LO RW   [12:0] clk_lo cycles between refresh ticks (reset 0)
0x0024           FAIL_PC         RO   [3:0] PC of the record that stopped the step, [8] valid
0x0028           FAIL_ADDR       RO   [7:0] its bitmap address
0x002C           FAIL_SEQ        RO   [15:0] its sequence number
0x0030           STEP_COLS       RO   column words of the last step's stream to PC 0, those that PC 0 drops outside its SID group included (0 when PC_MASK leaves PC 0 out)
0x0040 + 4 * p   OVERFLOW<p>     RO   [15:0] fail records dropped in PC p since the last clear
0x0100 - 0x013F  RANGE<n>        RW   address range n (0 to 3), four words each, see below
0x2000 - 0x3FFF  channel cfg     RW   partition configuration, channel k at 0x2000 + 0x400 * k
0x4000 - 0x4FFF  PROGRAM<m>      RW   program SRAM m at 0x4000 + 0x800 * m; word i at + 8 * i (low half) and + 8 * i + 4 (high half)
0x8000 - 0xFFFF  BITMAP<p>       RW   bitmap SRAM of PC p at 0x8000 + 0x800 * p; word a at + 8 * a (lanes 31:0) and + 8 * a + 4 (lanes 39:32)
================ =============== ==== ================================================================

STATUS bits: [0] step active, [1] step done (cleared by the next start), [2]
stopped on fail, [3] flush or clear running, [4] bitmap busy (step, flush or
clear), [5] channel domain in reset, [6] all partitions ready, [7] bin switch
running, [8] current bin, [9] last request refused. STATUS[9] gives the outcome
of the last start, clear or BIN write: an accepted one clears it and a refused
one sets it. STATUS[7] stays set until the partitions' drained has fallen
again after the switch. An ERROR response returns zero read data. CONFIG,
RANGE, FAIL_PC, FAIL_ADDR, FAIL_SEQ, STEP_COLS and OVERFLOW reset to 0.

A range n holds, at 0x0100 + 16 * n: word 0 ``[1:0] sid_first, [3:2]
sid_last, [5:4] bg_first, [7:6] bg_last, [9:8] ba_first, [11:10] ba_last``;
word 1 ``[14:0] row_first``; word 2 ``[14:0] row_last``; word 3 ``[4:0]
col_first, [12:8] col_last``. The ranges and the program live in the channel
domain and are reached through the bridge. A RANGE write while a step runs
gets an ERROR response and changes nothing.

``irq`` is ``CONFIG[2]`` AND the OR of the IRQ bits. The ``hclk`` side keeps
a copy of ``CONFIG[2]`` from every CONFIG write answered OKAY. A new IRQ event
wins over a write-one-to-clear of the same bit in the same cycle.

Test program
------------

A program SRAM holds 256 instructions of 64 bits. A step runs one of them from
instruction 0 until END.

====== ========== =============================================================================
opcode name       fields
====== ========== =============================================================================
0      END        the step's commands end here
1      ELEM       a march element, below
2      LOOP       [59:52] target instruction, [51:36] repeat count n
3      WAIT       [59:44] idle cycles with no new column command
====== ========== =============================================================================

The opcode is in bits [63:60]. ELEM fields: [59:58] order (0 column-fast, 1
row-fast, 2 bank-group-interleaved), [57] down, [56] two operations per
address, [55] op0 write, [54:52] op0 pattern, [51] op0 invert, [50] op1
write, [49:47] op1 pattern, [46] op1 invert, [45:44] range. Other bits are
zero.

An element visits every address of its range once, in its order, and issues
op0 (and then op1, when two operations are set) at each address before the
next address. The fields iterate as nested loops, outermost first:

====================== ====================================================
order                  loops, outermost to innermost
====================== ====================================================
column-fast            sid, bg, ba, row, col
row-fast               sid, bg, ba, col, row
bank-group-interleaved sid, row, ba, col, bg
====================== ====================================================

Each field runs from its first to its last value; with ``down`` set every
field runs from last to first. The bank is ``{bg, ba}``.

LOOP runs the instructions from its target up to itself n more times. Loops do
not nest; a LOOP met while another one is counting ends the step with
STATUS[9] set. WAIT holds the column stream for its cycles.

The column commands of a step are numbered from 0 in issue order, modulo
2^16, and the number travels with the command as its sequence number. The
row commands follow from the columns: a column to a bank whose open row is
another row, or that is closed, is preceded by PRE (when open) and ACT of the
right row. The generator opens rows ahead of the columns that use them. After
END every open row is closed by PREA, so a step always leaves every bank
closed. The stream reaches each PC in the same order; the order of row
commands relative to column commands at the DFI port is chosen by the
scheduler within the timing rules below.

A step's column stream to PC p is the same for every enabled PC; PCs that
``PC_MASK`` leaves out receive nothing.

Steps
-----

CTRL[0] starts a step when no step, flush or clear is running, the channel
domain is out of reset and every partition is ready. Otherwise the request is
refused: STATUS[9] and IRQ[3] are set and nothing else changes. A CTRL write
during a bin switch waits for its end, as every channel-domain transfer does,
and is then carried out.
The step ends when END has been met and every column issued, every partition
and the top have drained and every merge buffer has been flushed to its SRAM.
STATUS[1] and IRQ[0] are then set. Refresh ticks that fall due while the
partitions drain at the end of a step are counted and sent afterwards, one
every 8 cycles. A step whose read data never returns (a lost read strobe)
never drains and stays active until ``rst_n``; the AHB port stays usable,
since bitmap accesses are answered with ERROR. The ``hclk`` side's copy of
CONFIG[0] is frozen while a step is active, so a CONFIG write for the next
step does not move the running-program check.

CTRL[2] stops a running step at the next address: the generator issues no
further column command, closes the rows, and the step ends as after END. A
stop during a WAIT takes effect at once. CTRL[2] with no step running does
nothing.

With stop on fail set, the first fail record that reaches the top stops the
step in the same way. FAIL_PC, FAIL_ADDR and FAIL_SEQ hold that record (the
lowest PC wins when several arrive in one cycle), and STATUS[2] is set. Fail
records of reads already issued are still captured in the bitmap. A start
clears STATUS[2], FAIL_PC, FAIL_ADDR and FAIL_SEQ. Only a stop on fail sets
them, and a clear leaves them.

CTRL[1] clears all sixteen bitmaps and every overflow counter, and empties the
merge buffers. CTRL[1] is refused while a step, flush or clear runs.

Fail bitmap
-----------

Word a of bitmap p holds the OR of the fail flags of every failing read of PC
p whose bitmap address is a, over all steps since the last clear. The bitmap
address is ``{sid[1:0], bank[3:0], row[14:13]}``. Bits 39 to 0 are the lanes,
bits 63 to 40 read as zero.

A merge buffer of each PC combines records until they are written to the
SRAM. When its occupancy reaches the high-water mark, ``fail_hold`` stops RD
issue in every partition until it falls below. The buffer is sized so that
the reads in flight when the hold rises always fit, at RL_MAX in either bin
(see the plan, section Merge buffer). A record that finds the buffer full is
dropped and counted in OVERFLOW<p>; a correct design never drops one.

A read of the bitmap reads the SRAM. A write replaces the word. Either access
while a step, flush or clear runs gets an immediate ERROR response and changes
nothing. Immediate means that the ``hclk`` side answers without a wait state,
from its synchronized copy of STATUS[4]; only an access that meets the first
few cycles of a step, before STATUS[4] has reached ``hclk``, is answered by
the channel side with an ERROR after the bridge's wait states. Unmapped
addresses and the running program SRAM are answered the same way, from the
``hclk`` side's copies of the address map and of CONFIG[0].

Refresh and RFM
---------------

The top sends ``refresh_tick`` every REFRESH_TICK cycles of the current bin
(0 sends none) to all partitions in the same cycle. In per-bank mode each tick
owes one REFpb in each PC whose refresh is enabled. The PC refreshes the
banks of its SID group round by round: in every round each of the group's
banks gets one REFpb, in any order. A REFpb goes only to a closed bank that no
queued command uses. When P - 1 refreshes are owed (one for P = 1), where
P is the postpone limit, and no bank can be refreshed, the PC raises
``cmd_maint_req``. The generator then opens no more rows, finishes the
address that it is sending and sends PREA. Rows that it opened for later
columns are closed unused and opened again after the maintenance. When no
column has been sent since the step started or last resumed, it first sends
the columns of up to four addresses whose rows it has opened, stopping at the
first address whose row it has not opened, so that every stall moves the step
on. The generator waits for ``cmd_maint_ack`` from every
enabled PC that asked, and for every row credit, before it goes on. A PC acknowledges once it has paid all owed
refresh. The stall counts in the throughput.

The refresh window of the timing rules holds for REFRESH_TICK of at least
T_min = S / P cycles, rounded up, where S is the longest maintenance stall
from the request to the first REFpb after it. At the default timing and
P = 8, T_min is 161 cycles in the clk_hi bin and 120 in the clk_lo bin. The
plan derives S (section Refresh window) for the case in which every bank
ahead of the maintenance PREA has reached RAAIMT at once, and shows that a
pause that meets the priming stays within it.

In all-bank mode a REFab is owed after as many ticks as the group has banks.
It needs every bank closed, so during a step it always goes through
maintenance; outside a step it issues at once.

Each bank counts its ACTs. Before an ACT to a bank whose count has reached
RAAIMT, the PC sends RFMpb to that bank, which resets its count. The RFMpb
goes as soon as the bank is closed and an ACT to it is queued, in a cycle
that the row queue head leaves free, so it can go before row commands of
other banks that stand ahead of that ACT. The bank is closed at that point,
so RFM never needs maintenance. The counts restart at zero after ``rst_n``,
because the recovery REFab refreshes every row. A SID_BASE write that changes
its value makes every bank due, since the timer sets then serve SIDs whose
counts the PC has not kept, so each bank gets an RFMpb before its next ACT.

A command counts as queued for the REFpb rule once it was taken in an earlier
cycle than the refresh decision. Banks are refreshed in round order, and a
bank may be refreshed one place ahead of its turn while the bank at its turn
is busy. The maintenance acknowledge pulses while ``cmd_maint_req`` is still
high, and the request falls in the next cycle. The acknowledge follows a
stream PREA that issued while the request was raised, and a PC raises the
request only while a bank is open or a command is queued. A generator that
has stopped still answers a request with PREA.

PRE and PREA wait only for columns issued since the last PREA, because
sequence numbers restart with every step. Every PRE closes a row that had a
column since the last PREA, and the SID and bank fields of PREA are ignored.

Timing rules at the DFI port
----------------------------

The scheduler keeps every rule below, in cycles of the active bin, for every
PC. A row and a column command in the same cycle are 0 cycles apart.

- ACT only to a closed bank; RD and WR only to an open bank and its open row;
  PRE only to an open bank; REFpb and RFMpb only to a closed bank; REFab only
  with every bank closed. PREA is always legal and closes every bank.
- Same bank: ACT to RD or WR at least tRCD; ACT to PRE at least tRAS; PRE to
  ACT at least tRP; ACT to ACT at least tRC; RD to PRE at least tRTP; WR to PRE
  at least tWR; REFpb to ACT at least tRFCpb; RFMpb to ACT at least tRFM; PRE
  to REFpb or RFMpb at least tRP. PREA counts as a PRE to every open bank.
- Any two column commands at least tCCD_S, at least tCCD_L in one bank group.
- ACT to ACT of another bank at least tRRD_S, at least tRRD_L in one bank
  group; at most four ACTs in any tFAW consecutive cycles.
- WR to RD at least tWTR_S, at least tWTR_L in one bank group; RD to WR at
  least tRTW.
- REFpb to REFpb at least tRREFD; REFab to any ACT or REF at least tRFCab.
  Before a REFab, every bank keeps tRP after its PRE, tRFCpb after its REFpb
  and tRFM after its RFMpb.
- Per-bank refresh: from the first tick on, every bank of the group is
  refreshed at least once in every window of ``(N + 2P) * REFRESH_TICK``
  cycles, where N is the number of banks in the group, for REFRESH_TICK of at
  least T_min (section Refresh and RFM). For P = 1 the window is
  ``(N + 3) * REFRESH_TICK``.
- No bank receives more than RAAIMT ACTs without an RFMpb.

Default timing
~~~~~~~~~~~~~~

======== ====== ====== ========== ====== ======
param    hi     lo     param      hi     lo
======== ====== ====== ========== ====== ======
tRCD     16     12     tWTR_S     3      3
tRAS     36     27     tWTR_L     6      5
tRP      16     12     tRTW       4      4
tRC      52     39     tFAW       18     14
tRTP     4      3      tRFCpb     176    128
tWR      20     15     tRFCab     308    224
tCCD_S   1      1      tRREFD     9      7
tCCD_L   2      2      tRFM       176    128
tRRD_S   2      2      RL         24     18
tRRD_L   4      3      WL         4      3
======== ====== ====== ========== ====== ======

Speed-bin switch
----------------

Writing the other bin to BIN starts a switch to it. A BIN write is refused
while STATUS[7] is set, as during a step, flush, clear or channel reset, and
the refusal sets STATUS[9] and IRQ[3] as for CTRL. A BIN write of the current
bin starts no switch, and when it is not refused it clears STATUS[9].
STATUS[7] also reads 1 for a few cycles after the engine reset, while the
clk_lo root gate closes. While STATUS[7] is set, transfers to
the channel domain wait and then complete in the new bin, in order. The switch
holds refresh, waits until every partition and the top have drained, stops
every trunk and the bridge's channel side, opens the new clock's root gate,
changes ``clk_sel`` of all nine clock muxes, waits for all nine
acknowledgements, closes the old root gate and releases everything. IRQ[2] is
then set. The timing set of the new bin is used from the first command after
the switch. No clock output of any mux has a pulse shorter than half a clk_hi
period during the switch.

Resets
------

``rst_n`` alone resets the channel domain: generator, bridge channel side,
merge buffers, hubs and both partitions' logic. Every channel-domain register
returns to its reset value, CONFIG included, so ``irq`` stays disabled until
the next CONFIG write answered OKAY. The program and bitmap SRAMs keep their
contents. The bin, the clocks and IRQ are unchanged. DFI valid outputs go low
with the reset's assertion, before any clock edge. A running step is lost:
STATUS[0] clears once the ``hclk`` side sees the reset. A step lost to
``rst_n`` sets neither STATUS[1] nor IRQ[0]. An AHB transfer to a
channel-domain resource while STATUS[5] is set gets an ERROR response. After ``rst_n``
rises each partition treats every bank as open, loads every timer with the
larger value of both bins, sends PREA and one REFab, ignores
``rddata_valid`` while it has no read in flight, and reports ready after RL_MAX
more cycles. STATUS[6] follows. A transfer to the channel domain in the first
cycle after STATUS[5] clears completes normally.

``hresetn`` alone resets the AHB slave, the bridge's ``hclk`` side and IRQ.
A running step runs to its end, the bin and the clocks are unchanged, and the
channel side of the bridge returns to idle. A channel-domain transfer already
passed to the channel side completes there and its answer is dropped.
``hresetn`` changes no handshake level of the bridge, so whenever it comes,
also shortly after ``rst_n``, the channel side carries out no transfer that
the host did not issue. Every register at 0x0004 and above
other than STATUS, IRQ and BIN lives in the channel domain and keeps its
value.

The bridge's ``hclk`` side also sees ``rst_n`` through a reset synchronizer
of its own, so every pulse of ``rst_n`` reaches it, however short and however
soon after an earlier reset. After each channel reset the channel side of the
bridge stays blocked until the ``hclk`` side has seen the block of that
reset and brought the request phase to its known value; a transfer that the
host launched before the ``hclk`` side saw the block ends with ERROR and is
not carried out after the reset. ``rst_n`` needs no least width and no least
time from the release of an earlier reset.

STATUS[5] is set about one channel cycle and two or three ``hclk`` cycles
after ``rst_n`` falls. An AHB transfer whose address phase falls while the
slave's own reset synchronizer is still releasing after ``hresetn`` gets wait
states and is then served. ``ahb_hreadyout`` is high from the first ``hclk``
edge of ``hresetn``.

Both resets together form the engine reset, which also resets the clock
control: it selects clk_hi with both root gates open, and the bin control
closes the clk_lo root once all nine muxes acknowledge.

Where requests meet
-------------------

=================================================== ==================================================================
case                                                outcome
=================================================== ==================================================================
AHB bitmap access during a step, flush or clear     immediate ERROR, no effect; STATUS[4] tells the host to wait
Two fail records for one bitmap word in one cycle   both reach the bitmap word as an OR, in either order
Records from several PCs in one cycle               each PC has its own buffer and SRAM; no order between PCs
Channel-domain transfer during a bin switch         waits and completes after the switch, in the new bin
Program SRAM load while the other runs              allowed; a transfer to the running program gets ERROR
CTRL start, clear or BIN write while busy           refused, STATUS[9] and IRQ[3] set (BIN also during a switch)
REFpb due against queued commands to its bank       waits; another bank of the round is refreshed first
Maintenance request during a step                   generator finishes its address and sends PREA (stall counted)
Maintenance request with the generator stopped      served at once: every bank is closed after a step
PRE queued before the last column of its row        waits until that column has issued and tRTP or tWR has run out
PRE planned behind an ACT to another bank           goes first only if its last column comes before that ACT's address
RD blocked by ``fail_hold``                         the PRE and ACT behind it in other banks still issue in order
Column behind a PREA in the stream                  waits in the PC until the PREA has issued; the generator sends none before that
REFpb owed against the row queue head               the REFpb goes first, at any owed count, to a bank no command waits for
RFMpb due for an ACT behind other row commands      goes once the bank is closed, in a cycle that the head leaves free
=================================================== ==================================================================

When no column has been sent since the last resume, a maintenance pause first
sends up to four addresses, stopping at the first whose ACT the generator
still holds, so that each stall moves the step on. A PC returns a row credit when the word
leaves its row queue. After the PREA the generator resumes only when every PC
that asked has acknowledged and every enabled PC holds all its row credits
again, so the PREA has issued everywhere before the next column is sent. A
step starts only once every partition has drained. A column that passed a
PREA would leave the PRE and PREA behind it waiting for a sequence number that
never comes. In the issue-register compare a PREA counts as a command to every
bank. An owed REFab with every bank closed goes ahead of the row queue head.

Figures
-------

Throughput is counted at the DFI ports of a sustained read or write step:
32 bytes per column command of every PC, over the cycles from the first column
command of the step to the last one, at the clk_hi period. With 16 PCs and one
column per cycle it is 563.2 GB/s.
