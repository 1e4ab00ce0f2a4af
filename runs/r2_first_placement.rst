First placement (R2)
====================

The first synthesis (R1) was taken through the project's floorplan, pin, scan replacement, power
grid, global placement and detailed placement stages on 4 threads, in about 4 minutes.

Global placement missed setup by 0.374 ns on the AHB read path. The timing-driven placer strung nine
``sg13g2_buf_1`` on the decode of the registered data-phase address::

    Startpoint: u_regfile.data_address[0]$_DFF_PN0_
    Endpoint: hrdata[28] (output port clocked by clk_fab)

One ``repair_timing`` pass with a 0.1 ns margin after detailed placement resized that chain, and the
design then met setup at the slow corner. Every ``clk_dsp`` path kept at least 1.19 ns of slack. The
tightest are the SRAM read paths into the capture registers, which the placement stage fixes under
their ``A_DOUT`` pins, 23 to 32 um away::

    Startpoint: g_bank[7].u_bank.u_sram.u_macro
    Endpoint: g_bank[7].u_bank.read_data[19]$_DFF_P_
                                     1.192   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Global placement
     - Detailed placement
   * - Setup WNS, slow (ns)
     - -0.374
     - +0.112
   * - Setup TNS, slow (ns)
     - -0.65
     - 0
   * - Hold WNS, fast, ideal clocks (ns)
     - -
     - +0.087
   * - Instances
     - -
     - 41,062
   * - Design area incl. SRAMs (um2)
     - -
     - 1,419,690 (56%)

A trial global route on the detailed placement had no overflow at 24% usage, although the placer's
own estimate marked 28% of its tiles as overflowing. Metal1 reached 48% use in that trial, which is a
risk for detailed routing.

.. image:: pictures/placed_dplace.png

Earlier attempts in this run failed in ways that shaped the stages. ``scan_replace`` crashed on
flops whose supply pins were connected, so the scan stage disconnects them first and connects them
again after. Metal5 straps over the rails blocked the rails' vias to TopMetal1, and rows in the west
column had no strap of one net, so the Metal5 straps are 1 um wide midway between rails and the
TopMetal1 straps come in pairs. Capture registers placed freely landed 100 to 300 um from their
pins, so they are fixed under them before global placement.

Not checked in this run: the clock tree, routing, IR drop (only estimated by hand), and the crossing
structure.
