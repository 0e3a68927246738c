Timing constraints
==================

The engine is constrained at two levels, the partition ``hte_channel`` and the
top ``sabaean_hte``, in three modes each: ``func_hi``, ``func_lo`` and
``scan_shift``. Both PLL clocks are created on their ports in every mode, and
case analysis decides which of them reaches the registers behind the nine
clock muxes. After the muxes the channel clock is the port clock itself, so
the paths between the partitions and the top are timed as one clock. Times are
in ps and loads in fF, as in the ASAP7 libraries.

Files
-----

========================================= ====================================================================
file                                      contents
========================================= ====================================================================
``constraints/<level>/func_hi.sdc``       selected clock and port budgets of the mode, then the shared file
``constraints/<level>/func_lo.sdc``       the same for clk_lo
``constraints/<level>/functional.sdc``    clocks, mux legs, crossings and port delays of both functional modes
``constraints/<level>/scan_shift.sdc``    the shift mode
``constraints/<level>/common.sdc``        loads, driving cells, derates and the asynchronous pins
``constraints/<level>/scan_views.sdc``    the shift mode as the Liberty views need it
``constraints/hte_channel/clock_mux.sdc`` case analysis on the legs of one mux, also used by the flat check
``constraints/<level>/flow.sdc``          func_hi as the layout flow repairs against it, see below
========================================= ====================================================================

Clocks
------

========== ============ ========= ================== ================= =========================
clock      port         period    setup uncertainty  hold uncertainty  modes
========== ============ ========= ================== ================= =========================
clk_hi     ``clk_hi``   909       27                 8                 all three
clk_lo     ``clk_lo``   1250      38                 8                 all three
hclk       ``hclk``     2500      75                 8                 ``func_hi``, ``func_lo``
scan_clk   ``scan_clk`` 10000     100                8                 ``scan_shift``
========== ============ ========= ================== ================= =========================

The setup uncertainty of scan_clk is the project's own figure and covers the
tester's edge placement. The PLL clocks keep running while the tester shifts,
and in ``scan_shift`` they reach only the root gates and the leg
synchronizers, none of which is on a chain.

Every level sets 5% early and late derates on cells and nets. The SRAM has a
typical view alone and gets 10% at every corner. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs carry 2 fF.

Mode selection
--------------

Each mux has five clock-gate legs: a trunk and a free-running leg for each PLL
clock, and the scan leg. In a functional mode both legs of the other PLL clock
are held closed at their gate enables, which is the state that the interlock
keeps them in through the mode. ``test_mode``, ``scan_en`` and ``scan_clk``
are held low, which closes the scan leg and passes ``hclk`` through its test
bypass.

With ``scan_en`` low every scan flop takes D. The ASAP7 scan flop checks SI
against its clock without a condition on SE, so the held enable alone leaves
every chain link timed at the functional period, from the scan ports to the
far partitions too. In the functional modes the CLK to SI arcs of the scan
flops are therefore disabled, and chain timing is left to ``scan_shift``.

The partitions are hardened blocks at the top, and their Liberty views carry
arcs to all three clock pins. The top holds the pin of the unselected PLL clock
at every partition low. This is the steady state of the mode, because the bin
control closes the root gate of the unselected clock once all nine muxes have
switched.

In ``scan_shift``, ``test_mode`` and ``scan_en`` are held high. That opens the
scan leg of every mux, closes the PLL legs, puts the ``hclk`` flops on
scan_clk and selects every scan flop's SI input. At the top, ``hclk`` and the
partitions' PLL clock pins are held low, since nothing past the bypass and the
closed legs uses them.

Port budgets
------------

Every port delay is written with the sign-off helper ``at_mean_arrival``, so it
counts from the mean clock arrival at the level's registers and the insertion
delay is not part of the port path. Minimum delays are 0 throughout.

================================= ============ ============ =====================
ports                             ``func_hi``  ``func_lo``  ``scan_shift``
================================= ============ ============ =====================
top, DFI                          360          500          4000 on scan_clk
top, AHB-Lite and ``irq``         1250 (hclk)  1250 (hclk)  4000 on scan_clk
partition, DFI                    400          540          4000 on scan_clk
partition, inner edge             360          500          4000 on scan_clk
scan ports, both levels           1            1            4000 on scan_clk
================================= ============ ============ =====================

The top's DFI and AHB-Lite figures are the specification's.

**Partition DFI ports.** A DFI bit passes one of the top's port buffers in the
4 um strip between the die edge and the partition. We allow 40 ps for that
buffer and its two short wires, since a BUFx2 at SS drives such a net in about
20 ps and the die pin can sit some microns aside of the partition pin. The
partition's budget is therefore 360 + 40 = 400 ps at clk_hi and 500 + 40 =
540 ps at clk_lo. Inside the partition this leaves 909 - 27 - 400 = 482 ps
from the pin to the DFI input register, and from the DFI output register to
the pin, at clk_hi, and 1250 - 38 - 540 = 672 ps at clk_lo.

**Inner edge.** Every input from the top leaves a register in a column hub,
and every output to the top leaves a register in the partition, so each path
across the edge is one period from register to register in the flat design.
We give the top 40% of the period, the same share as the DFI budget, which
covers:

- the hub register's clock to output, about 70 ps at SS;
- the wire from the hub in the centre strip to the partition's inner edge,
  about 100 um with one buffer, 60 to 100 ps;
- the skew between the top's and the partition's registers, whose budget is
  100 ps.

That sums to about 270 ps against 360 at clk_hi, and the partition keeps
909 - 27 - 360 = 522 ps inside. At clk_lo the top gets 500 ps and the
partition 712 ps. The same budgets bound the partition's outputs, where the
top's share is the wire and the hub register's setup.

**Scan ports in the functional modes.** Scan data moves only in
``scan_shift``, so the scan ports leave the outside nothing in ``func_hi``
and ``func_lo``. They still need a delay on the selected clock, because
sign-off counts an input without one as unconstrained wherever the timer
reaches a register check from it, disabled or not, and an output without one
wherever it is driven. Sign-off also holds every port delay to a budget of
the configuration and refuses a budget of 0 counted from the mean arrival, so
the scan ports get 1 ps at both levels. With the SI checks disabled,
``scan_in`` times nothing. ``scan_out`` follows the last flop of its chain,
which toggles with functional data, so the path inside the die is timed
against the period. At the partition this path also keeps the
clock-to-output arc of ``scan_out`` in the views, through which the top's
chain continues. A false path to the top's ``scan_out`` would match no path
in the synthesized netlist, where the ports are tied low until the chains are
stitched, and the early sign-off run on that netlist would fail.

**Shift.** The tester and the neighbouring chain segments get 40% of the
10 ns shift period at every data port of both levels.

Crossings and asynchronous pins
-------------------------------

The clocks are asynchronous to each other. Every crossing passes a two-stage
synchronizer or carries data held stable under a synchronized request, so
each pair of clocks that meets gets a bound and no hold check, written as
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The
bound is the shorter of the two periods: 909 ps for pairs with clk_hi and
1250 ps between hclk and clk_lo or scan_clk and clk_lo.

The raw resets, the engine reset and the clock selection enter synchronizers,
and ``clk_sel_ack`` leaves a partition for the bin control's synchronizers.
These pins have no clocked budget, and they are bounded by one clk_hi period
(909 ps) in every mode, with no hold check. At the top, ``clk_sel_ack`` comes
out of the partition's view on the channel clock. Each acknowledgement is one
bit into a two-stage synchronizer of its own on ``hclk``, and the bin control
waits for all nine, so it is bounded by one ``hclk`` period (2,500 ps). From
the far partitions the bound of 909 ps could not be met: the partition's own
tree and output register take about 520 ps, and the wire to the west strip is
about 900 um.

============================================ ============== ==========================================
exception                                    level          reason
============================================ ============== ==========================================
legs of the other PLL clock held at 0        both           the interlock keeps them closed in the mode
``test_mode``, ``scan_en`` at 0 or 1         both           scan off in function, shift in ``scan_shift``
scan flops' CLK to SI arcs disabled          both, function no flop takes SI while ``scan_en`` is low
``scan_clk`` at 0 in function                both           the tester holds it, and the scan leg is closed
``hclk`` at 0 in ``scan_shift``              top            nothing past the test bypass uses it
unselected PLL clock pins of the partitions  top            that clock's root gate is closed in the mode
both PLL clock pins of the partitions        top, shift     ``test_mode`` closes those legs inside
bounds between clocks                        both           synchronized crossings, see above
``rst_n``, ``hresetn``, ``clk_rst_n``        both           released through synchronizers
``clk_sel``, ``clk_sel_ack``                 both           clock control through synchronizers
============================================ ============== ==========================================

There is no multicycle path and no false path inside one clock.

Constraints of the layout flow
------------------------------

The flow's own constraints, ``flow.sdc``, only source func_hi, with
``scan_en`` free (given a delay of 0 on the selected clock) and the SI checks
left on, so that hold is repaired on the shift paths as well, which run on the
same tree below the clock mux. Without them the partition's first routed
layout missed hold in ``scan_shift`` at 123 to 1,216 endpoints, by up to
111 ps.

Timing repair, after the clock tree and again before global routing, works on
func_hi from ``flow.sdc`` and on func_lo from ``func_lo.sdc`` together. func_lo
counts the port budgets from clk_lo's own mean arrival and times some paths as
one clock that func_hi times as a crossing (the clock mux's acknowledgement
register after the clk_lo leg), so input hold is repaired in each functional
mode against its own clock. The flow repairs hold with a margin of 5 ps: at
25 ps the partition took 12,490 hold buffers, at 5 ps 2,399. After detailed
routing, a last repair on the routed layout mends the remaining misses in
func_hi, func_lo and ``scan_shift`` as sign-off reads them.

Views of the partition
----------------------

The top's sign-off times each partition by its Liberty view, one file per
corner. A view written in one mode carries arcs to that mode's clock pin only,
so the view is merged from three sessions per corner:

- ``func_hi.sdc`` with the Tcl variable ``::abstract_views`` set to 1, which
  leaves out the driving cells that the timing model would count into every
  arc, for the arcs to ``clk_hi``;
- ``func_lo.sdc`` alike, for the arcs to ``clk_lo``;
- ``scan_views.sdc``, for the arcs to ``scan_clk``.

``scan_views.sdc`` leaves ``test_mode`` and ``scan_en`` free and holds the PLL
legs closed in their place, because the timer passes no rising edge through a
clock gate whose enable is held at 1. The engine's own views for the chip are
written the same way from the top's files.

Since the functional views have no SI checks, a partition's ``scan_in`` pins
carry checks against ``scan_clk`` alone, while most other inputs carry checks
against all three clocks.

Unconstrained endpoints at placement
------------------------------------

The flow stops after global placement when the timer finds an unconstrained
endpoint in the flow's mode (``func_hi``). The timer also counts every data
pin that has a check against a clock held constant. At the top each partition
input carries checks against ``clk_lo`` and ``scan_clk``, whose pins the mode
holds, so the check sets those checks aside for a pin of a hardened block when
both hold:

- the block still runs on a clock that the mode does not hold;
- each of the pin's checks against such a running clock is timed, which
  means that a path to the pin ends at the check or at a delay bound, or
  arrives from a clock and is cut by an exception.

A pin whose checks are all against held clocks is left out too (the
partitions' ``scan_in`` in the functional modes). Every other endpoint that
the timer lists stops the flow, among them the top's own registers and ports.

In every run the check is then shown three faults, each made in the session's
constraints and undone after it. Each must be reported:

- a register of the level with its clock pin held;
- at the top, a partition with every clock pin held;
- at the top, a partition input whose driving cell has its arcs disabled.

Targets checked by the project
------------------------------

Three targets are not measured by the sign-off command. The project's scripts
check them, and each has a test with a case that must fail
(``tests/scripts/test_target_scripts.py``).

================================ ============================== ====================================
target                           script                         input
================================ ============================== ====================================
SLVT at most 35% of instances    ``scripts/slvt_share.py``      netlists or DEFs of both levels
skew 80 ps in a partition,       ``scripts/flat_check.py``      final netlists and SPEF of both levels
100 ps across the engine,
insertion 600 ps
flat setup and hold, all modes,  ``scripts/flat_check.py``      the same
SS and FF
================================ ============================== ====================================

The SLVT share counts standard-cell instances without tap, fill and decap
cells, and counts each partition once per copy.

The flat check reads the top's and the partition's final netlists, the top's
SPEF, and the partition's SPEF once for each copy at its path. It reads the
top's constraints of the mode, releases the partitions' clock pins that they
hold, and holds the legs of all nine muxes with ``clock_mux.sdc`` instead, so
that every leg synchronizer keeps its clock. A register's latency is taken midway between its early and
late arrival, so the derates count neither as insertion nor as skew.
Insertion is the largest latency of any flop on the selected clock. Skew is
the spread of latencies within each partition and over all flops of the
channel clock, leaving out the clock control, which runs ahead of the muxes
and takes its inputs through synchronizers. Both are checked in ``func_hi``
and ``func_lo`` at SS and FF, and the slack in all three modes.

In ``scan_shift`` the flat check leaves ``test_mode`` and ``scan_en`` free and
holds the PLL legs closed in their place, as the shift view does, and times
both as static inputs on scan_clk. D and SI inputs are then timed alike at the
shift period. The timer lists every register behind a mux as clocked by both
PLL clocks whatever the case analysis says, and lists the resets, which only
``set_max_delay`` bounds, as inputs without a delay. The flat check leaves
both classes out of its constraint check, since each level's sign-off holds
them.
