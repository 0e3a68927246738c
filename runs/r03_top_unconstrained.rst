Top, stopped at global placement
================================

The first run of the top's own RTL, with the partition's views from r02 and
the committed constraints, stopped after global placement because the check
found unconstrained endpoints, as it must:

.. code-block:: text

   check placed: Warning: There are 24 unconstrained endpoints.
     u_bin_ctrl.u_sel_ack_sync.sync_stage1[0]$_DFF_PN0_/D ... [7]
     u_ch0/clk_rst_n  u_ch0/rst_n ... u_ch7/clk_rst_n  u_ch7/rst_n

The partition pins ``rst_n`` and ``clk_rst_n`` have no check in the
partition's timing model, and the reset ports carry no input delay, so the
``set_max_delay`` to those pins bounds nothing. With an input delay on
``rst_n`` and ``hresetn`` in a scratch copy of the constraints, 16 of them
were timed. The eight bits of ``clk_sel_ack`` from the partitions stayed
unconstrained with ``set_max_delay`` written both ``-from`` and ``-through``
the partition pins. The constraints need a bound that the timer accepts for
these crossings before the top can pass this stage.

The run also gave the top's size. The top's own logic synthesized to 140,945
cells with 44,884 registers (the plan counted 15,000 instances and 11,000 port
buffers), 24,314 um2 of cells and 3,267 um2 more for scan. With the partition
of r02 the outline is 1766.0 x 163.1 um, 10.8:1 against the plan's 4.5:1,
and the top's cells fill 26% of its free area.
