First synthesis (R1)
====================

The full RTL with ``TAPS`` = 6 was synthesized by the ORFS synthesis step at the slow and fast
corners with the area script of ABC, from commit 44f0ace.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Cells
     - Area (um2)
   * - Netlist as written
     - 39,769
     - 1,340,014
   * - SRAMs
     - 10
     - 779,459
   * - ABC buffers
     - 8,822
     - -
   * - Logic cells, buffers and SRAMs aside
     - 30,937
     - 492,483
   * - Registers
     - 4,970
     - -

The logic count is within 0.2% of the planned 31,000 instances, so ``TAPS`` stays at 6. At 5 taps
a trial synthesis outside the flow gave about 10% fewer cells.

The core outline follows from the synthesized area including tie cells (534,914 um2 after the
floorplan inserts them): (534,914 + 779,460) / 0.52 gives a core of 1,944.96 x 1,296.54 um at a
width of 1.5 times the height. This outline is not frozen yet.

Not checked in this run: equivalence with the RTL, and the testbench on the netlist.
