Integration notes
=================

sabaean-hte is delivered as one hardened block with eight hardened
``hte_channel`` partitions inside. The chip integrates the engine eight times,
two per test site. These notes give what the chip team needs beyond the
interface document.

Hand-off views
--------------

================================ ==================================================
view                             made by
================================ ==================================================
GDS of the engine                ``make views``, from the routed top with the partitions merged
LEF abstract of the engine       ``make views``
Liberty of the engine            ``make views``, one file per corner (SS, FF), from an SDC without driving cells
partition abstract               LEF and Liberty of ``hte_channel``, per corner
constraints                      ``constraints/sabaean_hte/{func_hi,func_lo,scan_shift}.sdc``
netlist and SPEF                 ``make views``, of the top with the partitions as blocks
pin order                        the document *DFI pin order*
================================ ==================================================

Clocks
------

``clk_hi`` and ``clk_lo`` come from the site's two PLLs and must both run
whenever the engine is out of the engine reset. The engine selects between
them itself. ``hclk`` is the fabric's AHB clock and ``scan_clk`` the tester's
shift clock. ``hclk`` may run at any frequency up to 400 MHz. None of the four
has a phase relation to another.

The DFI and AHB-Lite budgets count from the mean clock arrival at the port
registers, not from the clock pin. The PHY's DFI clock must therefore be
aligned to the mean arrival of the channel clock at the DFI registers. The
figure from the layout is given per corner in the README's results table
(insertion delay, mean), and the PHY's clock is delayed by that amount
relative to the engine's ``clk_hi`` and ``clk_lo`` pins.

Resets
------

``rst_n`` and ``hresetn`` may be asserted asynchronously and are released
through synchronizers inside the engine. Power-up needs both asserted together
for at least four cycles of the slower running clock, because that engine
reset is the only reset of the clock control. Asserting either alone keeps
the bin and the clocks.

Power
-----

The engine has one supply pair, with pins on M7 across the top. The IR
figures assume that the chip's M8 grid crosses the M7 straps at the pitch
given in the plan's section Power grid and IR drop; a coarser chip grid
raises the drop.

Scan
----

Sixteen chains, ``scan_in[n]`` to ``scan_out[n]``, shift on ``scan_clk``
with ``test_mode`` and ``scan_en`` high. ASAP7 scan flops have only an
inverted output, so a bit is inverted once for every flop it passes. The
chain lengths, and so the polarity at each output, are given in the README.
