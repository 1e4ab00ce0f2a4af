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

Hand-off views
--------------

``make views`` writes one set of views for each level of the block, from that level's final
database, netlist and GDS. The frozen layout's set is written into ``build/views/freeport_azr/`` and
the kit-update ECO's set into ``build/views/freeport_azr_eco/``. Both sets hold the same files under
the same names, since the cell is ``freeport_azr`` at both levels. Each set is written again on every
run, so that it never mixes views of two layouts. ``VIEWS_FROM=DIR`` and ``ECO_VIEWS_FROM=DIR`` take
the final files of another folder as they are, without building the flow or the ECO.

The ECO set is extracted and timed with the restricted kit of the kit update (``build/kit``): its
standard-cell Liberty, its extraction rules and its technology LEF, whose capacitance is 12% above
the installed kit's. The SRAM views are the installed ones at both levels. Every session prints the
files that it reads (``reads:`` lines in ``logs/``), and the sessions that write views list them in
``freeport_azr_manifest.tsv``. A session stops if the technology held in the database differs from
the level's technology LEF on TopMetal1 and TopMetal2, because the flow's ``set_layer_rc`` rewrites
the values of Metal1 to Metal5 in the database. No layer RC is read, because every net is extracted.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``freeport_azr.gds``
     - Layout, a copy of the GDS of the flow's final stage
   * - ``freeport_azr.v``
     - Final netlist without fill, tap and antenna cells, a copy of the final stage's
   * - ``freeport_azr.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``
   * - ``freeport_azr_pins.csv``
     - Pin order: edge, order on the edge, port, direction, layer and position along the edge in um
   * - ``freeport_azr_<corner>.spef``
     - Extracted parasitics, one file for each corner
   * - ``freeport_azr_<corner>.lib``
     - Timing model of the functional mode, one file for each corner
   * - ``freeport_azr_func.sdc``, ``freeport_azr_shift.sdc``
     - Constraints of each mode as the timer holds them after reading the project's SDC
   * - ``freeport_azr_manifest.tsv``
     - Files read by each session that wrote the set: database, technology LEF, Liberty and
       extraction rules

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, with the SRAMs'
views at -55 C in the fast corner.

The LEF holds every signal pin, the VDD and VSS straps on TopMetal1 as supply pins, and obstructions
over the whole outline on Metal1 to TopMetal1. The chip can therefore route over the block on
TopMetal2 only. The abstract has no antenna values, and the nets that cross the block's edge must
be protected by diodes placed in the chip. In the pin order, the north and south edges count from
west to east and the east and west edges from south to north. The supply pins are not listed there.

The parasitics are extracted with the level's rules, which are nominal for its kit. The slow and
fast files scale the capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line (``1.12 PF``,
``0.88 PF``), so a reader must apply the unit's value. Resistance is nominal at every corner.

Each Liberty file is written by ``write_timing_model`` in a session that loads only its own corner,
from that corner's SPEF and ``constraints/func.sdc``. With several corners loaded, the fast model
would get the slow corner's clock-to-output delays. The clock ports' ``set_driving_cell`` is left
out while the SDC is read, because the model would otherwise add the driver's delay to every arc
(32 ps at the slow corner), and the chip times its own driver into the clock pin. The data inputs
keep their ``sg13g2_buf_4``. Note the following about the models:

* Clock-to-output arcs include the block's clock insertion delay, which the clock pins also carry
  as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The chip must time the block with
  propagated clocks, since an ideal clock takes the insertion delay off every arc.
* The arcs hold no on-chip variation derate. The chip's own ``set_timing_derate -cell_delay``
  applies to them as to any cell.
* ``scan_en`` and ``scan_mode`` are held at 0 in the functional mode, so they have no arcs, and
  neither have the AHB-Lite inputs that the block does not read. There is no model of shift mode.
* ``VDD`` and ``VSS`` appear as input pins without arcs. Their connection is given by the LEF.

The mode SDCs of the project measure the clock arrival of the layout when they are read, through
the sign-off tool's ``sdc.tcl``. Without that file they cannot be read, and without the built tree
their port budgets would count from the clock edge at the port. The hand-off copies are therefore
written back by ``write_sdc`` from a session that has all three corners with their SPEF and the
built tree loaded. They hold plain values, and each port delay names its reference pin, the
register clock pin nearest the mean arrival at all three corners. The reference pins are leaf pins
of the block, and the copies must be read against ``freeport_azr.v``. The comments of the source
SDCs are not kept.

``make views-check`` checks both sets. It first fails unless the manifest shows every Liberty file,
extraction rules file and technology LEF taken from the level's kit, each timing session reading
the cell Liberty of its own corner alone, and every session reading the same database. It then
reads the LEF and the three Liberty files back in a new session and fails if a port of
``freeport_azr.v`` is missing from any of them. One instance of the block is timed at each corner
with propagated clocks, and the check fails unless the clock-to-output delay of every output falls
from slow to typical to fast. Each SDC must also read against the netlist and the level's kit alone,
without a warning. ``make views-check-test`` shows the check failing on a fast Liberty that holds
the slow corner's arcs and on a LEF without ``az_valid``, both in copies of the frozen layout's set,
and on an ECO set whose manifest names the installed kit's extraction rules.
