Freeport-AZR specification
==========================

Freeport-AZR is one slice of the azimuth resampler of a SAR receive processor. A chip carries eight
slices, and each slice owns a 512-bin range sub-swath. The pulse intervals of the radar cycle through
a staggered sequence of up to 32 values, so every range bin is blind in some pulses, when a transmit
overlapped its echo. The slice keeps the last eight pulses of its sub-swath, marks the blind bins, and
forms each output sample on the uniform azimuth grid as a weighted sum of the nearest valid pulses.
The radar controller solves the weights from its azimuth spectrum model and loads them, and the
block only selects and applies them.

The block is implemented flat in IHP SG13G2 and closed at 117.5 MHz. What is visible at the ports
and registers, and the exact output rule, are given in the Freeport-AZR interface document. This
document gives the structure that implements it.

Function
--------

Range-compressed pulses arrive at one complex sample (16-bit I and Q) per clock. Each pulse is
written into one of eight history slots, one SRAM bank per slot. While pulse P+1 is written, the line
sequencer produces the output lines that the schedule gives for pulse P, each line 512 samples long.
Every sample of a line of P is formed from the same bin of pulses P-6 to P (the candidates). The tap
selector takes ``TAPS`` of them according to the line's tap window and the blind bits of that bin,
and the weight store supplies the six weights of the set selected by the line's phase and the
position of the blind candidate (the gap code). The multiply-accumulate array forms the sum, rounds
it and saturates it to 16 bits.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Range bins per pulse and per line
     - 512
   * - History
     - 8 slots of 512 x 32 bits
   * - Weight sets
     - 256 of 6 x 16 bits (32 phases x 8 gap codes)
   * - Taps per sample (``TAPS``)
     - 6 (4 to 6 accepted)
   * - Output rate
     - one sample per ``clk_dsp`` cycle within a line
   * - Lines per pulse
     - 0, 1 or 2
   * - Shortest supported pulse interval
     - 1,040 ``clk_dsp`` cycles
   * - Read latency, history address to output register
     - 7 cycles (limit 9)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit (module)
     - Clock
     - Function
   * - AHB slave and register file (``ahb_regfile``)
     - clk_fab
     - Control and status, interval table, tile setup, output schedule, weight staging and readback
       registers, the fabric end of the weight handshake
   * - Domain crossings (``crossings``)
     - both
     - Every synchronizer of the block: control and status levels, the handshake toggles, the
       blind-count Gray code, and the reset synchronizers of both domains with the copy of each
       reset in the other domain
   * - Pulse writer (``pulse_writer``)
     - clk_dsp
     - Input registers, skid register, pulse numbering, slot choice, written bits, range checks and
       the hold of pulse P+2
   * - History banks (``history_bank``, 8)
     - clk_dsp
     - One 512 x 32 SRAM each behind ``sram_512x32``, with falling-edge input registers and a
       read-capture register at the macro
   * - Blind-range mask generator (``blind_mask``)
     - clk_dsp
     - Blind interval of each slot from the interval table at its pulse's start, and the seven blind
       bits of the bin being issued
   * - Line sequencer (``line_sequencer``)
     - clk_dsp
     - Line start rule, schedule read, one bin per cycle, output-buffer credits, IDLE
   * - Tap selector (``tap_selector``)
     - clk_dsp
     - Tap window, gap code, zero forcing and blind count at S0, tap-select register at S3
   * - Weight store (``weight_store``)
     - clk_dsp
     - Two 256 x 48 SRAMs behind ``sram_256x48`` with their interface registers, and the datapath end
       of the weight handshake with its holding register
   * - Multiply-accumulate array (``mac_array``)
     - clk_dsp
     - ``2 x TAPS`` signed 16 x 16 multipliers, adder trees for I and Q, rounding and saturation
   * - Output buffer (``output_buffer``)
     - clk_dsp
     - 16 entries, head register drives ``az_*``

The wrappers ``sram_512x32``, ``sram_256x48``, ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_2ff`` and
``reset_sync`` keep kit cells and macros out of the units.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Edge
     - Register
   * - S0
     - rise
     - Bin address, bank read enables, weight address {phase, gap code}, selects and zero bits
   * - S0.5
     - fall
     - Input registers at each SRAM (address, enables, write data)
   * - S1
     - rise
     - SRAM access
   * - S2
     - rise
     - Read-capture registers at each SRAM's pins (8 x 32 and 2 x 48 bits)
   * - S3
     - rise
     - Tap-select register (``TAPS`` x 32 bits) and weights, after the transit of the channels
   * - S4
     - rise
     - Products in carry-save form
   * - S5
     - rise
     - Adder trees in carry-save form, with the rounding constant added
   * - S6
     - rise
     - Carry-propagate sums, kept from bit 14 up
   * - S7
     - rise
     - Saturated sample into the output buffer

The sequencer issues a read only when the output buffer has room for every sample in flight, so the
pipeline never stalls and ``az_ready`` low only fills the buffer. The two cycles between the planned
latency of 7 and the limit of 9 are kept for a repeater stage on the history bus and for the adder
tree.

Memories and their timing
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 38

   * - Macro
     - Count
     - Size (um)
     - Use
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8
     - 416.64 x 191.34
     - History, one pulse per bank
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - 596.48 x 118.78
     - Weights 0 to 2 and 3 to 5 of each set

The macro area is 779,459 um2. All pins are on one long edge. BIST ports are tied inactive, the bit
mask and ``A_DLY`` are tied high.

Read path. At the slow corner the clock-to-output of the 512 x 32 macro is 6.38 to 6.52 ns. With
the 5% derate (6.85 ns), 0.26 ns of uncertainty and the capture register's setup, about 1.3 ns is
left for the wire from ``A_DOUT`` to the register. Each capture register therefore sits within
about 50 um of its macro's pins with no logic in between, and the bus crosses the die in the next
cycle.

Input hold. The macro's inputs need up to 0.91 ns of hold at the slow corner and 0.36 ns at the fast
one. Every SRAM input is launched from a register on the falling edge of ``clk_dsp`` placed at the
macro. The path from the rising-edge logic is a half cycle (4.25 ns), and the macro gets half a cycle
of hold, so no hold buffer is needed on the 470 SRAM input pins. The falling-edge registers have no
reset: they are loaded from reset registers half a cycle later, and a reset can therefore never move
an SRAM input between the falling and the rising edge.

Loads. The weight SRAMs take a load or a readback in any cycle in which the sequencer issues no
history read. Two lines take 1,024 read cycles of the 1,040 of the shortest pulse interval, and every
credit stall adds free cycles.

Clocking, resets and crossings
------------------------------

``clk_dsp`` (8.51 ns) and ``clk_fab`` (16.0 ns) are asynchronous. Scan shift runs both at 40 ns.

Clock gates (``clock_gate``) serve the read-capture registers, each multiply-accumulate stage, each
register-file entry and each output-buffer entry. They pass the clock whenever ``scan_en`` is high.

``rst_dsp_n`` and ``rst_fab_n`` are asserted asynchronously and released through ``reset_sync`` in
their own domain, and ``scan_mode`` bypasses the synchronizers. Each reset also reaches the other domain
through a ``reset_sync`` that asserts and releases it on that domain's clock. The weight write path
of the datapath uses such a synchronously asserted copy of the datapath reset too.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - Direction
     - Scheme
   * - RUN request, WEIGHTS_VALID
     - to clk_dsp
     - Two-stage synchronizer
   * - Weight request toggle
     - to clk_dsp
     - Two-stage synchronizer and a third register, which the fabric reset copy always precedes
   * - Tables, staged set and index
     - to clk_dsp
     - Held data, read only while synchronized RUN is 1 or when a request toggle is taken
   * - Activity (IDLE), PULSE_ERROR, FRAME_ERROR
     - to clk_fab
     - Two-stage synchronizer
   * - Acknowledge toggle
     - to clk_fab
     - Two-stage synchronizer and a third register, which the datapath reset copy always precedes
   * - BLIND_COUNT
     - to clk_fab
     - Gray code, a two-stage synchronizer per bit
   * - Read-back set
     - to clk_fab
     - Held data, copied when the acknowledge toggle is taken
   * - Each reset
     - other domain
     - Synchronous assertion and release

The minimum reset length is 128 ns for either reset. A copy needs up to three cycles of its
clock to see a reset (48 ns at ``clk_fab``), and the handshake end that it clears must be clear
before the reset of the other domain ends.

Test
----

Full scan covers both domains with eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. No chain
mixes clock domains or edges, the falling-edge SRAM input registers of the banks and the weight store form their own chain, and no chain
ends on the first stage of a synchronizer. In the ``shift`` mode the constraints hold ``scan_en`` and
``scan_mode`` at 1, in ``func`` at 0.

Floorplan
---------

Data flows from west to east. The core is sized from the synthesized cell area at 52% utilization
with a width of 1.5 times its height:

.. math::

   A_{core} = (A_{cells} + 779{,}459\,\mu m^2) / 0.52

The history banks stand in the west in two columns of four. Rows 1 and 2 face each other across
channel A, rows 3 and 4 across channel B, and the lower bank of each pair is flipped (MX) so that its
pins face up. A channel is 80 um between pin edges. With a keep-out of 10 um round every macro, about
60 um of standard-cell rows remain in it for the capture registers, which sit within 50 um of their
pins. Each channel carries 128 read bits east, and the write bus enters from the west. The backs of
rows 2 and 3 stand 20 um apart and the two columns 40 um apart.

A south band of about 40 um holds the clock root, the reset synchronizers and the scan ports. A west
column of about 60 um holds the input registers and the pulse writer, with the ``rx_*`` pins at the
channel mouths. The datapath takes the east: the tap selector at the channel mouths, the mask
generator and the line sequencer beside it, the multiply-accumulate array in the middle, and the
output buffer with the ``az_*`` pins at the east edge. Weight SRAM W0 lies along the top of this
region with its pins down, and W1 along the bottom (MX) with its pins up. The north band over the
history banks holds the AHB slave and the register file, with the ``h*`` pins on the north edge.

Vertical signals cannot cross a macro, since Metal1 to Metal4 are blocked there. Horizontal signals
can use Metal5 over the macros between the power straps.

Clock tree
----------

``clk_dsp`` enters at the southwest corner. Its tree has a designed trunk: a root buffer at the
corner, a run east along the south band and north along the west edge of the datapath region to a
centre near the channel mouths, and a balanced tree from there. Macro clock pins are balanced with
the registers, and the falling-edge bank registers count at their falling-edge arrival. Insertion
delay is at most 3.0 ns and skew at most 0.6 ns over every ``clk_dsp`` sink at every corner.

Below the trunk the tree builder places the buffers, and each one is then sized to its load at the
slow corner, leaves first. A size takes loads up to the one at which its slow-corner delay reaches
0.25 ns, so every stage stays close to the delay for which the builder balanced the tree.

.. list-table:: Tree buffer sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Load at the slow corner
     - Delay at that load
   * - ``sg13g2_buf_2``
     - up to 37 fF
     - 0.25 ns
   * - ``sg13g2_buf_4``
     - 37 to 45 fF
     - 0.25 ns
   * - ``sg13g2_buf_8``
     - 45 to 145 fF
     - 0.25 ns
   * - ``sg13g2_buf_16``
     - over 145 fF
     - 0.16 ns plus 0.31 ns/pF

The delays are those of the slow Liberty at an input slew of 0.17 ns. An ``sg13g2_buf_2`` leaf at
37 fF gives an output slew of 0.14 ns at the slow corner, below the 0.17 ns at which the ECO gives a
clock pin a buffer of its own. A macro tap that joins a net sizes its driver up again where the load
needs it. Each falling-edge register has its own ``sg13g2_inv_2`` beside it, so that the inverters'
inputs are ordinary sinks of the tree.

Power
-----

Power is that of the testbench's workload run at 117.5 MHz and the typical corner. Release 1.1 holds
it at 85% of release 1.0's or less, 47.2 mW at the frozen level and 48.2 mW at the ECO level, with no
more cell area than release 1.0 (742,423 and 758,149 um2). Both bounds are goals of the sign-off
configurations. Release 1.0's clock tree drew 19.9 of its 55.6 mW, with an ``sg13g2_buf_16`` at
every level (record "Release 1.1", section Before and after).

The speed grade's power is that of the same workload with ``clk_dsp`` at 7.69 ns. Its goal is
55.4 mW: release 1.1's ECO level (47.73 mW, in the same kit) scaled by 130/117.5, plus 5% for the
faster logic. Its cell area is held to release 1.0's ECO level, 758,149 um2.

Power grid
----------

The grid has Metal1 follow-pins, horizontal Metal5 straps and vertical TopMetal1 straps. The
TopMetal1 straps are the block's supply pins, which the chip's TopMetal2 joins from above. Metal5
straps cross the SRAMs' Metal4 supply pins. Signal routing stays on Metal1 to Metal5, and TopMetal2
is left to the chip. Static IR drop is at most 2.5% of the supply on each rail.

RTL freeze
----------

The RTL was frozen at commit 0c85bb8, and the outline was fixed from its synthesis. A later change
to the RTL needs a reason from a report, a review finding or a failing test.

One change followed, at commit ddbf412. The sign-off comparison of the final netlist with the RTL
left 80 of 17,690 compare points on random runs, because synthesis had merged or removed 100
registers whose value equalled, inverted or copied another register's, or was constant once
loaded. The RTL now holds none of them. The tap selector stores one order bit for each sum of two
candidate ages (11 bits in place of a 49-bit table), its newest age and, for fewer than six taps,
the window start, and decodes its masks and selects from these and the sequencer's slot. The
multiply-accumulate array stores only the bits of its carry-save pairs that depend on the
operands. The blind-range offset and threshold lose a copied sign bit. With six taps the sequencer
no longer queues the side bit of a tap window, which then changes nothing. Both weight SRAMs' read
capture registers take one enable. Function and pipeline timing are unchanged, the outline stays as
locked. On the synthesized netlist of ddbf412 the comparison proved every point. The figures below
come from that synthesis (sign-off's size check) and its floorplan stage.

.. list-table:: Figures at freeze
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Synthesized logic cells (sign-off count, buffers and ties aside)
     - 31,200 (31,415 at 0c85bb8, and 31,392 at 7b1216a in R14)
   * - Registers
     - 5,157
   * - Standard-cell area at the floorplan (ties included)
     - 548,776 um2 (552,370 um2 at 0c85bb8)
   * - SRAM area
     - 779,459 um2
   * - Core (width x height, area)
     - 1,961.76 x 1,307.88 um, 2,565,747 um2
   * - Die (width x height, area)
     - 1,981.92 x 1,330.56 um, 2,637,063 um2
   * - Utilization of the core at the floorplan
     - 51.8% (51.9% at 0c85bb8)

The core follows from the formula above at 52% and 1.5:1, rounded to whole rows and sites. The die
adds a margin of 10.08 um on the east and west and 11.34 um on the north and south for the pins.
The flow takes these dimensions as fixed settings, and the sign-off configuration holds the core
width and height as goals.

Kit update
----------

The frozen design is built with the installed kit. The falling-edge SRAM input registers avoid delay
cells for hold, setup is closed with margin at the slow corner, and the 52% starting utilization
leaves room for one-for-one upsizing when the restricted kit bans the delay cells, ``sg13g2_inv_1``,
``sg13g2_buf_1`` and ``sg13g2_mux2_1`` and raises wire capacitance by 12%.

The ECO script reads the frozen routed database, swaps each banned cell for its drive-2 version
(the delay cells for ``sg13g2_buf_2``), legalizes the swapped cells with every other cell locked,
and builds a database on the derived technology and cell LEF. It then repairs slew, load, setup and
hold with the remaining cells at the raised capacitance, gives a register whose clock pin reads over
170 ps at the slow corner a clock buffer of its own, and reroutes the changed nets incrementally.
As in the frozen flow, a gate whose antenna ratio three rounds of diodes cannot cure gets a buffer
midway between it and its driver, and a last routing stage repairs slew and load on the extracted
layout and routes the changed nets again.
The sign-off configuration of the ECO holds ports, pins, pin order, outline and the TopMetal1 grid to
the frozen layout. The ECO's own checks add the banned instances, the share of changed instances,
and an exact comparison of macros, rows, halos, blockages and every supply wire and via with the
frozen database (Freeport-AZR verification document, section The project's own checks).

Speed grade
-----------

The speed grade ``freeport_azr_fast`` serves the chip's high-PRF mode. It is the same RTL, scan and
constraints closed with ``clk_dsp`` at 7.69 ns (130 MHz), 0.26 ns setup and 50 ps hold
uncertainty and 5% OCV. ``clk_fab`` (16.0 ns), scan shift (40 ns) and the port budgets in ns are
those of the other levels, and the longest ``set_max_delay`` is the ``clk_dsp`` period. The
constraints of every level take that period from ``DSP_PERIOD``, which only the speed grade sets.

A new implementation starts in the current kit, so the speed grade is built in the restricted kit
of the kit update from synthesis on. Synthesis maps to the restricted Liberty at 7.69 ns, with
``sg13g2_buf_2`` as the buffer that it inserts, and placement, the clock tree, the repairs, routing
and extraction see the raised layer capacitance. No banned cell is ever placed.

The slice takes the place of the 117.5 MHz slice on the chip. Its outline, pins, pin order and
TopMetal1 grid are those of the frozen level, and its sign-off configuration holds them to the
frozen layout. The floorplan inside the outline is also the frozen level's: macros, channels,
rows, keep-outs and the clock trunk. No timing or congestion report of the speed grade called for
a change (record "Speed grade, first pass").

History read. The 512 x 32 macro's clock-to-output at the slow corner is 6.38 to 6.52 ns in its
Liberty, and 6.73 to 6.77 ns on the layout of R24 with the late derate. The capture register
(``sg13g2_sdfrbpq_1``) needs 0.32 ns of setup, and with the 0.26 ns of uncertainty less about
0.08 ns of reconvergence credit 0.50 ns of the period goes to the capture. That leaves about
0.42 ns at 7.69 ns for the wire from ``A_DOUT`` and for the clock difference between the macro and
its capture registers. The wire is a few picoseconds, since each capture register sits within 50 um
of its pin. Each macro clock pin is tapped off the register tree at about the mean register
latency, and the capture registers, which sit behind their bank's clock gate, come 0.11 to 0.27 ns
earlier at the slow corner. The history read path is the slowest path of the level, with 0.15 to
0.35 ns of slack over the eight banks (R24). The weight macro's read (5.58 to 5.61 ns on the layout) has
1.3 ns to spare.

Half-cycle paths. The writer's data reaches the bank input registers on the falling edge, half a
period (3.85 ns) after its rising-edge launch. On the final layout of R23 this class had 0.56 ns of
slack, and the class report of every path class is in that run's record.

Hold. The hold repair aims at 0.1 ns at both corners on the estimated parasitics of the repair and
global route stages. At the frozen level, a margin of 0.05 ns left 13 ps after extraction, and the
AHB inputs' hold depends on how far each register's ``clk_fab`` arrival lies from the mean arrival
from which the port budget counts (0.54 ns of spread at the slow corner in R24). The worst hold
slack after extraction is +0.058 ns, and +0.072 ns at the AHB inputs (R24).

Spare cells
-----------

Every level carries a field of spare cells in its base layers, so that a functional fix after the
masks are made can be done in Metal1 to Metal5 and their vias alone. The field is created by the
placement stage and is the same at every level, cell for cell and place for place.

Clusters. A cluster holds cells that both kits allow, so the kit update swaps none of them:

.. list-table:: Contents of one cluster
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - logic
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_2``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each
     - logic
   * - ``sg13g2_buf_4``
     - 1
     - a repeater or a stronger driver
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register, of the design's own register type
   * - ``sg13g2_antennanp``
     - 2
     - antenna diodes for the nets of a fix
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - ties for every input

A cluster is 24 instances and 276 um2, in two abutted rows of about 37 um. Every input, the diodes'
included, is on one of the cluster's ties, and no tie drives more than the kit's fanout limit of
eight. The register's D is tied low and its reset high, so it is never reset. Every output is open.

Grid. Clusters stand on a grid of 120 um by 70 um from (35, 33) um. The datapath region takes every
second column and every fourth row, with the alternate columns offset by two rows, so its clusters
are staggered 240 um apart along a row and 280 um between rows of the same columns. The north and
south bands take every second column and every sixth row in the same way, and the west column every
second row. A node that falls on a macro, its keep-out, the bank array or within 50 um of a macro's
signal pin moves to the nearest legal point of the quarter-pitch grid within three quarters of a
pitch, unless a cluster already stands within half a pitch of it. No cluster stands in the bank
array: its channels, the gap between the bank columns and the gap between the backs of rows 2 and
3 belong to the capture and input registers. The grid gives 59 clusters (38 in the datapath, 10 in
the north band, 6 in the west column and 5 in the south band). Every register outside the bank
array lies within 200 um (x plus y) of the middle of a cluster.

Clock and scan. The spare registers of one clock domain are cut into groups of at most eight
clusters by halving the group along its longer spread. Each group shares an ``sg13g2_slgcp_1``
placed in a third row of its middle cluster, with its own tie. The gate's enable is tied low and
its test enable is on ``scan_en``, so the spare registers get no clock in function and shift with
the chains in scan. The north band's spares belong to ``clk_fab``, all others to ``clk_dsp``. The
chain stitching takes each spare register into a chain of its domain and edge like any other
register, so the scan flush passes through every spare. The field has nine gates: two on
``clk_fab`` and seven on ``clk_dsp``. The timer holds a gate's output at 0 from its tied enable
alone, even with the test enable at 1, so the constraints of both modes take the spare gates'
enables as 1 and the spare registers are timed as clocked.

How the stages keep the field. The placement stage creates the field after global placement, with
every spare cell FIRM, so that legalization moves the cells under it aside. The logic cells, ties
and diodes and their tie nets are marked dont_touch at once. The spare registers and clock gates are
left free, because stitching connects their scan pins and the tree builder their clock pins. No
later stage moves, resizes, removes or connects a spare: the FIRM status holds the places through
every detailed placement and the kit update, and no resizer step changes a cell whose only nets are
ties, chain nets or its clock. The kit update reads the frozen layout from DEF, which carries no
dont_touch, so it marks the field again at once, and every round of diodes in a routing stage ends
by setting the spares FIRM again. Buffers that the repairs put on ``scan_en``, on a chain net or on a
gated branch are allowed. The spare report checks this at every level (Freeport-AZR verification
document, section The project's own checks).

Metal-only fix. A fix changes only Metal1 to Metal5 and their vias:

#. The changed function is mapped onto spare cells near the logic that it changes. Each used input
   is lifted from its tie and joined to its new net, and each used output gets its net. A register
   that the fix needs has its group's gate enable lifted from its tie, its D and Q moved onto the
   fix's nets and its reset joined where the fix needs one, and it stays in its chain.
#. Only the nets that the fix changes lose their wires. Every other wire, the TopMetal1 grid, the
   pins and every cell with its place stay as they are, fill included.
#. The changed nets are routed again on Metal2 to Metal5.
#. An antenna violation on a changed net is cured by a jump to a higher layer near the gate or by
   one of the cluster's diodes. No new cell is placed.
#. The result is judged by sign-off with a frozen table that keeps the base layers, the pins, the
   pin order, the outline and the TopMetal1 grid, and by routing, antenna and equivalence checks
   against the changed RTL.

Output clip flag
----------------

The weight sets are the controller's, and a set whose gains add up to more than 1 clips a
full-scale input at ``sat16`` with no sign at the registers. CLIPPED, STATUS bit 7, records such a
sample (Freeport-AZR interface, section Register map). It is made at ``freeport_azr_metal_eco`` and
``freeport_azr_metal_fast`` as a metal-only fix of the ECO level and of the speed grade on their
spare field. The frozen level keeps its function and reads bit 7 as 0, and so do the ECO level and
the speed grade themselves.

Function. The S6 register of the multiply-accumulate array holds bits 14 and up of each sum, 20
bits. A rounded value lies outside -32768 to 32767 exactly when bits 19 to 15 are not all equal,
which is the select of ``sat16``. The sticky register is formed as PULSE_ERROR is: its next value
is (CLIPPED and not RUN rising) or (the S6 valid and the I or Q clip), so a clip wins over the clear
in the same cycle. It is reset by the datapath's synchronized reset and crosses to ``clk_fab``
through a two-register synchronizer reset by the fabric's, as PULSE_ERROR does. Release 1.4 made the RTL, model and
bench changes as patches in ``eco/clip/`` applied to copies. They now stand in the sources behind the
define ``FREEPORT_AZR_CLIPPED``, which the metal levels' design file sets, so the function has one
source, and the resynthesized RTL with that define is the reference for equivalence at both levels
(Wide derivative).

Round half to even is not a metal fix. The S6 adder keeps only bits 14 and up, and bits 1 and 0 of
the tree are dropped at S5, so an exact tie needs a zero test of the low twelve bits of a carry-save
pair (about 23 XOR functions and 40 gates for each of I and Q) and a register for the dropped bits,
about 85 cells from about 20 clusters. It is made at revision B by an all-layer ECO (Revision B).

Start. A base that has changed since its masks were made is no base for a metal fix. Each level's
start, the final layout of its base level as make rebuilds it, is first compared with a committed
digest of release 1.7's base layers of that level: every instance with its master, origin and
orientation, filler, tap, antenna and tie cells and macros included. The digest holds a SHA-256 of
each placement row and a small lookup table that names a few changed cells. The fix stage stops on
any difference.

Mapping. The script finds the design's nets by the names of their RTL registers and the spares by
cluster, and every connection is one line of the form "lift this input from its tie onto that
net" or "join that output to a new net". The same clusters serve both levels, since the field
stands at the same places.

.. list-table:: Spares used by the fix
   :header-rows: 1
   :widths: 14 40 46

   * - Cluster
     - Cells
     - Function
   * - 40
     - ``nand4``, ``nor4``, ``inv_0``, ``mux``
     - I clip: bits 19 to 16 of ``sum_i`` not all ones when bit 15 is 1, not all zeros when it is 0
   * - 37
     - ``nand4``, ``nor4``, ``inv_0``, ``mux``
     - Q clip, likewise on ``sum_q``
   * - 37
     - ``o21ai``, ``nand2_0``, ``nand2_1``, ``flop``, ``buffer``
     - set, hold and next value, the sticky register, the crossing's driver
   * - 14
     - ``inv_1``, ``nand2_0``, ``buffer``
     - not RUN rising, from ``run_dsp`` and ``u_writer.run_seen``, as the pulse writer forms it
   * - 23, 26, 28, 34
     - ``buffer``
     - repeaters of not RUN rising on its 1,300 um to cluster 37
   * - 14, 11
     - ``flop``
     - the synchronizer's first and second register
   * - 14
     - ``nand2_1``, ``and2``
     - the read data: not (STATUS addressed and the flag), and the joined ``hrdata[7]`` input
   * - 33, 14
     - ``inv_0``
     - logic 1 for the gate enables of the ``clk_dsp`` group (``spare_gate_6``) and of the
       ``clk_fab`` group (``spare_gate_1``)

The used list ``eco/clip/spares_used.txt`` names these 26 cells, the two gates and the diode
``spare_14_diode_0``, which the antenna cure took for the crossing at the ECO level; the speed
grade needed no diode. The fix takes no spare that the list lacks. Every tie
already drives eight loads, so a logic 1 comes from a spare inverter whose input stays on its low
tie. The resets are joined to the reset net of the nearest register that shares the reference
register's reset source (``u_mac.sample_valid`` for the datapath, the first stage of
``u_sync_pulse_error`` for the fabric) and drives fewer than eight loads.

Read data. ``hrdata[7]`` had no STATUS term. The STATUS select is the one net that the gates reading
PULSE_ERROR and FRAME_ERROR take in the same AND term as the flag. The last gate of the
``hrdata[7]`` cone, behind its port buffer, is a NAND, so ``hrdata[7]`` rises when any input falls.
Its input with the most setup slack is moved onto an AND of its old net and NAND(select, flag), which
leaves every other read as it was.

Routing. The changed nets lose their wires and are routed in a scratch session in which every
other routed net is held as special wiring (Spare cells, Metal-only fix). A held net that the
router's markers name is let go and routed again with the fix's nets, and an antenna violation on a
changed net takes a diode of the cluster at its load. The long net of not RUN rising broke the
antenna rule on Metal3 in one piece even with both diodes of cluster 37, since the diodes joined
the net above Metal3, so it is repeated four times.

Wide derivative
---------------

The chip's wide-swath variant carries four slices, and each one owns a sub-swath of 1,024 range
bins. Its block, ``freeport_azr_wide``, is the same RTL built with the defines
``FREEPORT_AZR_WIDE`` and ``FREEPORT_AZR_CLIPPED``. The units, the pipeline and its 7-cycle
latency, the register map and the ports are those of the other levels, and STATUS bit 7 is CLIPPED
as at the metal levels. What the ports and registers show at 1,024 bins is given in the
Freeport-AZR interface document, section Levels.

.. list-table:: Sizes that follow the bin count
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - 512 bins
     - 1,024 bins
   * - Beats of a pulse and of a line
     - 512
     - 1,024
   * - History macro
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
   * - Pulse writer's beat count
     - 10 bits
     - 11 bits
   * - Line sequencer's bin, history address
     - 9 bits
     - 10 bits
   * - Blind bounds ``lo`` and ``hi``
     - 10 bits, 0 to 512
     - 11 bits, 0 to 1,024
   * - Shortest supported pulse interval
     - 1,040 cycles
     - 2,064 cycles
   * - Macro area (eight history, two weight SRAMs)
     - 779,459 um2
     - 1,263,161 um2

The shortest interval is two lines of read cycles plus the same 16 cycles of take, pipeline and
turnaround as at 512 bins. DELAY (20 bits), BLANK (10 bits) and INTERVAL (16 bits) already hold the
wider values. BLIND_COUNT keeps its 16 bits and saturates at 65,535 as before, which a sub-swath of
1,024 bins reaches in half the number of lines. The output buffer's 16 credits, the weight store
and the crossings do not depend on the bin count.

Defines. The RTL top stays ``freeport_azr`` at every level, and each level's design file gives the
defines to synthesis, sign-off and the testbench. Sign-off overrides no parameter, and a wrapper top
would put its instance name in front of every RTL name that the crossing lists and path classes
match. The package ``freeport_azr_pkg`` derives ``BINS`` and ``BIN_BITS`` from
``FREEPORT_AZR_WIDE``, and every width above comes from them. No generate block encloses an
existing instance, because every generate block is a new scope and would rename the instances
below it. The history macro is therefore chosen by ``ifdef`` inside the history SRAM wrapper, and
its path stays ``g_bank[k].u_bank.u_sram.u_macro``. The CLIPPED logic (Output clip flag) stands in
the RTL behind ``FREEPORT_AZR_CLIPPED``.

.. list-table:: Defines by level
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Design file
     - Defines
   * - ``freeport_azr``, ``freeport_azr_eco``, ``freeport_azr_fast``
     - ``design.json``
     - none
   * - ``freeport_azr_metal_eco``, ``freeport_azr_metal_fast``
     - ``designs/freeport_azr_metal.json``
     - ``FREEPORT_AZR_CLIPPED``
   * - ``freeport_azr_wide``
     - ``designs/freeport_azr_wide.json``
     - ``FREEPORT_AZR_WIDE``, ``FREEPORT_AZR_CLIPPED``

Released levels. One committed digest, written from a build of release 1.7's RTL (commit
0712e1e), holds a SHA-256 of the synthesized netlists of ``freeport_azr``, ``freeport_azr_eco`` and
``freeport_azr_fast``, of the RTL with ``FREEPORT_AZR_CLIPPED`` alone and of the wide derivative.
The lines of Yosys's ``src`` attributes are left out, since they carry the checkout's path and
source positions. ``make signoff`` compares the new netlists with it and stops on a difference.

Implementation. The derivative is built from synthesis on in the restricted kit of the kit update,
as the speed grade is, at the raised capacitance, with ``clk_dsp`` at 8.51 ns, ``clk_fab`` at
16.0 ns, shift at 40 ns and the port budgets of the frozen level. Its outline and floorplan are its
own, and the views stage names its cell ``freeport_azr_wide``, so a chip library never holds two
different cells of one name. It targets every figure of the frozen level at the kit update's
capacitance, the spare field by the same rule, both margins and no banned cell. There is no power
goal, since the wide chip gives no budget yet, and workload power is recorded with the SRAMs'
share.

History read. The 1024 x 32 macro's clock to output is 7.26 to 7.40 ns at the slow corner, about
7.7 ns with the late derate, against 6.85 ns for the 512 x 32. After 0.26 ns of uncertainty and
about 0.32 ns of scan-register setup, about 0.23 ns of the 8.51 ns period remain for the wire and
the clock difference between a macro and its capture registers, which gives about +0.3 ns with
ideal clocks at placement. Each bank's capture registers therefore sit within 50 um of its
``A_DOUT`` pins, and the tree is built so that they are clocked no earlier than their macro at the
slow corner. Sixteen 512 x 32 banks (1,417,218 um2) would not fit the outline at 52%, so the
organisation is eight 1024 x 32 banks.

Outline. The core is sized as at the other levels from the measured cell area at 52% and 1.5:1:

.. math::

   A_{core} = (A_{cells} + 1{,}263{,}161\,\mu m^2) / 0.52

With the frozen level's 552,370 um2 of cells that is about 2,290 x 1,527 um for the core and about
2,311 x 1,550 um (3.58 mm2) for the die. The locked limits hold the die area within 3,520,000 to
3,640,000 um2 and its width within 1.485 to 1.515 times its height.

Floorplan. Four 336 um banks do not stack in 1,527 um, so the banks stand in two rows of four along
the north and south edges with their pins facing a central band of about 780 um. The south row is
flipped (MX, pins up) above a south band of 40 um, which holds the clock root at the southwest
corner, the reset synchronizers and the scan ports. The north row (R0, pins down) runs along the
north edge. Both rows start at the west keep-out, and neighbours stand 20 um apart, since no signal
crosses between them. The band holds, from west to east, the ``rx_*`` pins and the pulse writer,
the write bus along both pin edges, each bank's capture registers at its pins, the tap selector in
the middle where the seven read buses meet, the mask generator and the line sequencer beside it,
and the multiply-accumulate array between W0 (top of the band, pins down) and W1 (bottom, MX, pins
up). W0 and W1 stand under the east banks' pin strips. The output buffer and the ``az_*`` pins are
at the east edge. The AHB slave and the register file take the north-east corner east of the north
row, about 550 um by 347 um, with the ``h*`` pins on the north edge there, and the east strip below
it down to W0. The farthest capture register is about 1,250 um from the tap selector, and that path
has a full cycle.

Clock tree. The trunk runs from the southwest root east along the south band and north into the
band, and a balanced tree spreads over the band. It turns north through the 20 um gap between banks
5 and 6, 1,875 um from the root to the middle of the band, where a trunk round the east end of the
south row would be about 3,100 um (R37). Macros are tapped from the band side: each bank's macro
takes its clock from the net that feeds its capture gate, through a chain of buffers that ends
ahead of its earliest capture register. The die is 17% larger in each direction than the frozen
level's, which is estimated to add about 0.3 ns of insertion delay (2.50 ns at the frozen level,
limit 3.0 ns).

Gated registers. The registers of a clock gate are cut in halves, at the median while a group holds
more than 32 and at its widest gap while it spreads over more than 400 um (width plus height), with
at least four registers a group, and each group gets its own copy of the gate. The builder's
H-tree for such a group places its leaf buffers at the branch points, so a leaf buffer that stands
more than 120 um from the middle of its registers is moved there. A register that is still more
than 400 um from its leaf buffer, or that its wire can reach only round a macro, gets a leaf buffer
of its own from the net above, at the same depth. Where the net above already drives eight loads,
such registers join the sibling leaf nearest to them that has room instead. A buffer hung below
their own leaf would be a level deeper, and in R46 two registers on one came 0.25 ns after every
other sink once routed. R37 cut its groups in serpentine order, and a
1,100 um group across W1 and a spare leaf through a gap between banks gave 4 register clock pins
over 150 ps at typical.

RTL freeze. The derivative's RTL is frozen at the RTL of commit 4320c0d, and its outline was fixed
from the first synthesis of that RTL in the restricted kit (record "Wide derivative, first synthesis
and placement", R34). The flow takes the core as a fixed setting, the sign-off configuration holds
its width and height as goals, and the floorplan check holds the utilization at 52 +- 1% of the
netlist. A later change to the RTL needs a reason from a report, a review finding or a failing test,
and every level is laid out again with it.

.. list-table:: Wide derivative at freeze
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Synthesized logic cells (sign-off count, buffers and ties aside)
     - 31,390 (about 31,500 planned)
   * - Registers
     - 5,188
   * - Standard-cell area at the floorplan (ties included)
     - 558,128 um2
   * - SRAM area
     - 1,263,161 um2
   * - Core (width x height, area)
     - 2,290.56 x 1,527.12 um, 3,497,960 um2
   * - Die (width x height, area)
     - 2,310.72 x 1,549.80 um, 3,581,154 um2, 1.491:1
   * - Utilization of the core at the floorplan
     - 52.1%

Revision B
----------

The eight-slice chip takes a second mask set after the kit update, and its slice becomes revision B
in both speeds: ``freeport_azr_revb`` at 117.5 MHz and ``freeport_azr_revb_fast`` at 130 MHz for
the high-PRF mode. Each keeps every function of its metal level, CLIPPED in STATUS bit 7 included,
and adds round half to even at the output and a REVISION field in STATUS. Each is made by an
all-layer ECO of its metal level's final layout (``freeport_azr_metal_eco`` and
``freeport_azr_metal_fast``), so the closed timing, clock tree, scan chains and placement of the
part in production stay, and the change can be read in full. The hand-off cell is still
``freeport_azr``, with the same ports, pins, pin order, outline, TopMetal1 grid and abstract LEF.

Why round half to even. The sum is exact and half up adds the half at S5, so every exact tie rounds
up. The controller fills a gap with the mean of two neighbours, a weight set of 0.5 on each of two
taps, and every sample whose two inputs have an odd sum is then a tie. That is about half of them,
and the output carries a mean error of +0.25 LSB in I and in Q, which the azimuth compressor
integrates coherently into a spur at zero Doppler. Round half to even spreads the tie errors
evenly.

Function. A tie is a sum whose bits 13 to 0 are all zero once the rounding half (2^13) is in.
Revision B rounds it to the even neighbour, which is the half-up value with bit 0 of the S6 value
(the output LSB) cleared. Every sum that is not a tie rounds as before (Freeport-AZR interface,
section Sample value).

.. list-table:: Registers of revision B
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Stage
     - Contents
   * - ``low_bits_zero_i``, ``low_bits_zero_q``
     - S5
     - Bits 1 and 0 of the tree's pair are zero. The tree's carry vector is 0 there, so these are
       bits 1 and 0 of the sum of the six partial sums' bits 1 and 0, which S5 does not store.
   * - ``tie_i``, ``tie_q``
     - S6
     - The tie flag: ``low_bits_zero`` and bits 13 to 2 of the S6 add all zero. Registered with
       the S6 sum on the same gated clock.

The round is made on the S6 register's bit 0 on its way into ``sat16``, as data ahead of the clip
select: bit 0 AND NOT ``tie`` is the data input, and the saturation select (bits 19 to 15 of the S6
value) is untouched. The cleared bit lies below the select, so no sum changes side of the clip,
and ``sat16`` and CLIPPED are unchanged. After the select the gate would break positive clipping: a
tie at 32767.5 gives 32768, which clips to 0x7FFF, and clearing bit 0 there would give 0x7FFE.
Worked cases: 32767.5 rounds to 32768 and clips to 0x7FFF with CLIPPED set, as before; -32768.5
rounds to -32768 and does not clip, as before; -32767.5 gives -32768 in place of -32767, in range,
with CLIPPED not set. The latency stays 7 cycles and the pipeline keeps its stages.

REVISION is STATUS bits 11 to 8, read-only, and reads 1. Unnamed bits read 0, so every other level
reads 0 there with no change to it. The RTL, the model and the testbench take the define
``FREEPORT_AZR_REVB``, which only the revision B levels' design file sets, with
``FREEPORT_AZR_CLIPPED``. Without it the RTL is that of the other levels, whose synthesized
netlists pass release 1.7's digest (Wide derivative).

Start. Each ECO starts from its metal level's final layout as make rebuilds it. That layout is
first held to a committed digest of the same level's final layout in release 1.7: every instance
with its master, origin and orientation, fill included, and every net's wires. The stage stops on
any difference. The metal fix's spare cells stay in use as they are, and no spare cell is taken for
revision B, so the field stays whole for the next metal fix and the spare report judges it as at
the metal level.

Mapping. Revision B's RTL is synthesized, and the fan-in cones of its four new registers are the
model of the patch. Equivalence of the final netlist with that synthesis (``equiv``) and with the
RTL (``rtl``) is the proof. One Tcl script serves both levels and finds the design's nets by the
names of their RTL registers.

- Low bits, for each channel: bits 1 and 0 of the sum of the six S4 partial sums' bits 1 and 0 are
  formed again, since synthesis removed the S5 tree's two low columns, and their zero test is the
  D input of ``low_bits_zero``. This loads the 24 S4 registers of those bits once more.
- Tie test, for each channel: a carry-free zero test of bits 13 to 2 of the S5 pair. The sum of A
  and B is 0 in bits 13 to 2 exactly when bit 2 of A XOR B is 0 and, at every higher bit i, bit i
  of A XOR B equals bit i-1 of A OR B. The AND of these terms and ``low_bits_zero`` is the D input
  of ``tie``. This loads the 48 S5 registers of bits 13 to 2 once more.
- Round: an AND of the S6 register's bit 0 and NOT ``tie`` takes the place of that bit at every
  pin of ``sat16``'s data path, and the clip detect keeps bits 19 to 15.
- REVISION: ``hrdata[8]`` becomes its present function OR (STATUS addressed). The AHB read paths
  are the metal ECO level's tightest (+0.104 ns at ``hrdata[0]``, run R40), so the join is made on
  the input of the ``hrdata[8]`` cone with the most setup slack, as CLIPPED's was on ``hrdata[7]``.
- Place: new cells take free sites, in place of the fill, beside the registers that they load or
  read. Every cell of the start is locked, so none moves. A cell resized for the new loads keeps its
  origin and grows into the fill beside it; one that cannot is listed as moved with its reason. The
  fill is then put back round the new cells.
- Clock and scan: each new register joins a leaf of its own stage's gate (S5 or S6) that has fewer
  than eight loads, since sign-off holds every net to the kit's fanout limit of eight, or a listed
  new leaf buffer. The leaf is the one with room nearest to the register's logic, and a leaf takes
  a second new register only when no other has room. The register is placed among that leaf's
  pins, not beside its logic, so that its clock branch stays as short as those of the leaf's own
  registers and the leaf keeps its clock-pin slew. Each is stitched into the chain of its nearest register of the same stage, after
  it, so that chain grows by one.
- Route: the changed nets are routed again on Metal1 to Metal5 with every other net keeping its
  wires, the grid included. Antennas are cured on the changed nets alone. Timing repair touches only
  the changed paths and their drivers, by resizing or by a buffer where a resize cannot do it, and
  each is listed.

Change budget. About 50 to 65 gates and two registers for each channel, about 100 to 130 cells a
level with the round, the read join and the registers' ties; no start cell moved or removed but
those listed; rerouted nets in the low hundreds. Each level's sign-off configuration includes the
locked limits of its name (its metal level's targets at the kit update's capacitance), carries its
metal level's goals (power at most 48.2 and 55.4 mW, cell area at most 758,149 um2, hold at least
+0.010 ns) and goals on sign-off's change figures, and has a ``[frozen]`` table on the start that
keeps the placement, the clock tree, the pins, their order, the outline and the TopMetal1 and
TopVia1 layers, with every exception listed with its reason.

Margins
-------

Every level keeps at least +0.010 ns of hold slack at every endpoint in both modes at the fast
corner, because the chip times the block flat and loses a few picoseconds at its ports. Every
signal net's load is at most 90% of its driver's Liberty limit at the slow corner (270 fF where the
limit is 300 fF). Both are judged on the signed-off layout: the hold margin is a goal of each
sign-off configuration, and the load margin is measured on sign-off's slow-corner extraction by an
own script.

The repair stage aims at 0.1 ns of hold and 20% of load margin on estimated wires, and the margins
are lost after it: detailed routing moves the wires, and at the ECO level the clock pin buffers
used to follow the hold repair. The last routing stage therefore repairs both on the extracted
wires before the resizer estimates them. A driver over 90% of its limit is sized up to the first
size of its family whose limit takes the load at 90%, and an endpoint below +0.03 ns of hold gets an
``sg13g2_buf_2`` beside it, in up to two rounds. The changed nets are routed again, the layout is
extracted once more, and the stage stops if any endpoint is below +0.010 ns or any output over 90%.
At the ECO level the clock pin buffers now come before the hold repair.
