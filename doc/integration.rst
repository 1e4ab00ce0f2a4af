Integration notes
=================

Freeport-AZR is delivered as a hard block for the top level of the receive processor, which carries
eight of them. This document gives what the chip needs to place, connect and time one copy. Ports
and registers are specified in the Freeport-AZR interface document.

Outline and pins
----------------

The block is a rectangle 1.5 times as wide as it is tall, sized at 52% utilization from the
synthesized cell area. Pins are placed by interface so that data enters from the west and leaves to
the east.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Edge
     - Placement
   * - ``rx_*``
     - west
     - At the mouths of the two channels between the history banks
   * - ``az_*``
     - east
     - Midway between the two weight SRAMs
   * - ``h*`` (AHB-Lite)
     - north
     - Over the history banks
   * - ``clk_dsp``, ``clk_fab``
     - south, west end
     - At the southwest corner, next to the chip's clock buffer
   * - ``rst_dsp_n``, ``rst_fab_n``, ``scan_*``
     - south
     - West half of the south edge

Signal pins are on Metal2 (north and south edges) and Metal3 (east and west edges). The exact order
and position of every pin is in the block's LEF and DEF, written by the flow's final stage.

Supplies
--------

The block's supply pins are its vertical TopMetal1 straps, in VDD and VSS pairs 20.16 um apart every
100.8 um. The chip's TopMetal2 straps run east to west over the block and join them where they
cross; the sign-off drop analysis of the block assumes such a crossing every 100.8 um along each
strap. The static IR drop limit of 2.5% of the supply is the block's own share. At the chip level the
drop of the TopMetal2 grid adds to it, so the chip's grid must be budgeted from what is left.

TopMetal2 belongs to the chip. The block uses no TopMetal2 and keeps signals on Metal1 to Metal5.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Clock
     - Period
     - Notes
   * - ``clk_dsp``
     - 8.51 ns
     - Insertion delay at most 3.0 ns, skew at most 0.6 ns over every sink
   * - ``clk_fab``
     - 16.0 ns
     - Asynchronous to ``clk_dsp``
   * - Scan shift
     - 40 ns
     - Both clock ports

Port budgets count from the mean clock arrival at the block's registers: 3.4 ns in and out on the
range input, 3.8 ns on the resampled output, 8.0 ns on the AHB-Lite slave, and a quarter of the
period on the reset and scan ports. Every output is driven from a register, and every input goes
to a register through at most the logic of its interface (valid/ready decode, address phase
register).

Resets and bus
--------------

Both resets are asserted asynchronously and must be held low for at least 128 ns with both clocks
running. The slave's ``hreadyout`` is low while ``rst_fab_n`` is low and for two ``clk_fab`` edges
after it rises. On a bus shared with other slaves, the block must therefore not be addressed in that
time. The bus master is expected to share ``rst_fab_n``.

Test
----

Scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 5 hold the
``clk_dsp`` registers and chains 6 and 7 the ``clk_fab`` registers. The falling-edge SRAM input
registers form chain 0. Chain order is written by the flow's stitching stage. In shift mode
``scan_en`` and ``scan_mode`` are 1 and both resets are held released. ``scan_mode`` bypasses the
reset synchronizers and must stay 0 in functional operation.
