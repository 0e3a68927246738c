Pin order
=========

The DFI pins of each channel face the PHY on a long edge of the die, in the
order of the PHY's slices. Each PC has one command slice and then one slice per
lane, and a lane's slice carries its eight beats of write data beside its
eight beats of read data, so that no lane's wires cross another's between the
port and the partition. The floorplan generator (``flow/floorplan.py``) writes
the pin places from this rule, and ``scripts/check_placed.py`` holds every
placed level to it.

Partition
---------

The DFI pins of ``hte_channel`` lie on its south edge, on M5, spread evenly
over the whole edge and each on a routing track. From west to east they are
the slices of PC 0 and then those of PC 1:

============ ==================================================================
slice        pins, west to east
============ ==================================================================
command      ``_row_valid``, ``_row_cmd[0]`` to ``[23]``, ``_col_valid``,
             ``_col_cmd[0]`` to ``[12]``, ``_wrdata_en``, ``_rddata_valid``
lane l       ``_wrdata[8l]`` to ``_wrdata[8l+7]``, then ``_rddata[8l]`` to
             ``_rddata[8l+7]``
============ ==================================================================

The lanes follow each other from 0 to 39: DQ lanes 0 to 31, ECC lanes 32 to
35, parity lanes 36 and 37, and the redundant lanes 38 and 39. A PC has 681
DFI pins and a partition 1,362.

The other pins lie on the north edge, which faces the centre strip of the
top. The clock pins (``clk_hi``, ``clk_lo``, ``scan_clk``) stand at the middle
of that edge, where the top's clock tree reaches the partition. West of them
are the configuration, command stream, clock control, reset and scan pins,
and east of them the fail records and status.

Top level
---------

The south row (``u_ch0`` to ``u_ch3``) is placed as drawn and the north row
(``u_ch4`` to ``u_ch7``) mirrored about the x axis. The mirror keeps the west
to east order, so both rows show the same slice order. Pin ``dfi<k>_pc<j>_*``
of the top stands at the same x as pin ``dfi_pc<j>_*`` of partition ``u_ch<k>``,
on the south edge for k = 0 to 3 and on the north edge for k = 4 to 7, with
the port buffer strip between.

The west edge carries all other pins on M4. From south to north they are the
resets, the test and scan pins, the four clocks at mid-height, where the
clock trunk enters the centre strip, and the AHB-Lite pins with ``irq``.
