Integration notes
=================

Freeport-AZR is delivered as a hard block for the top level of the receive processor, which carries
eight of them. Ports and registers are specified in the Freeport-AZR interface document, and the
structure in the Freeport-AZR specification. Each figure measured on a layout names its run, as
listed in the table of runs. R24 is the build of release 1.2 whose figures were recorded, the first
with the speed grade (record "Release 1.2"). R21 is the clean build of release 1.1 whose figures
were recorded (record "Release 1.1"), and R14 that of release 1.0 (Clean make signoff: both levels
signed off).
Older rows name R7 and R8, the first signed-off frozen layout and the first ECO, on the RTL before
its change after the freeze.

Levels
------

The block has eight levels. The frozen level, ``freeport_azr``, is built with the installed kit. The
kit-update ECO level, ``freeport_azr_eco``, is made from the frozen routed layout with the
restricted kit (see Restricted kit below) and keeps the frozen level's ports, pins, pin order,
outline and TopMetal1 grid. After the kit update the chip takes the ECO level. Its cell is still
named ``freeport_azr``, and its floorplan and supply connection are those of the frozen level.

The speed grade, ``freeport_azr_fast``, runs ``clk_dsp`` at 7.69 ns (130 MHz) for the chip's
high-PRF mode. It is built from the same RTL in the restricted kit from synthesis on (Freeport-AZR
specification, section Speed grade). Its cell is also named ``freeport_azr``, and its outline, pins,
pin order, TopMetal1 grid and floorplan are those of the frozen level, so it drops into the same
place on the chip. ``clk_fab``, scan shift and the port budgets in ns are those of the other levels.

The metal levels, ``freeport_azr_metal_eco`` and ``freeport_azr_metal_fast``, are the ECO level and
the speed grade with CLIPPED in STATUS bit 7 (Freeport-AZR interface, section Levels). Each is made
from its base level's final layout by a change of Metal1 to Metal5 and their vias alone, on the
spare field (Freeport-AZR specification, section Output clip flag), so it needs new masks for those
layers only. Every cell, its place and the fill, the pins, the pin order, the outline and the
TopMetal1 grid are those of its base, and so is its abstract LEF. At the other three levels bit 7
reads 0, so software that reads CLIPPED must know which part it runs on.

The wide derivative, ``freeport_azr_wide``, serves the chip's wide-swath variant, which carries four
slices of 1,024 bins. It has the same ports, port timing and register map, STATUS bit 7 CLIPPED, and
an outline of its own, 2,310.72 x 1,549.80 um (Freeport-AZR specification, section Wide
derivative). Its hand-off views name the cell ``freeport_azr_wide``, so that a chip library never
holds two different cells named ``freeport_azr``. Inside the cell the instance and net names are
those of the RTL top ``freeport_azr``, as at the other levels.

The revision B levels, ``freeport_azr_revb`` (117.5 MHz) and ``freeport_azr_revb_fast`` (130 MHz),
are the two metal levels with round half to even at the output and REVISION in STATUS bits 11 to 8
reading 1 (Freeport-AZR interface, sections Sample value and Levels). They serve the eight-slice
chip's second mask set after the kit update. Each is made from its metal level's final layout by an
all-layer ECO (Freeport-AZR specification, section Revision B), so it needs every mask, but every
cell of the metal level keeps its place, and the pins, pin order, outline, TopMetal1 grid and
abstract LEF are those of the metal level. The cell is still named ``freeport_azr``, so the second
mask set takes revision B in the place of the metal level with no change at the top. Software tells
the two apart by REVISION, which reads 0 at every other level.

.. list-table:: Cell by chip
   :header-rows: 1
   :widths: 34 12 24 30

   * - Chip
     - Slices
     - Cell in the views
     - Level
   * - Eight-slice chip, 512 bins a slice, installed kit
     - 8
     - ``freeport_azr``
     - ``freeport_azr``
   * - Eight-slice chip after the kit update, 117.5 MHz
     - 8
     - ``freeport_azr``
     - ``freeport_azr_eco``, or ``freeport_azr_metal_eco`` with CLIPPED
   * - Eight-slice chip, high-PRF mode at 130 MHz
     - 8
     - ``freeport_azr``
     - ``freeport_azr_fast``, or ``freeport_azr_metal_fast`` with CLIPPED
   * - Eight-slice chip after the kit update, second mask set, 117.5 MHz
     - 8
     - ``freeport_azr``
     - ``freeport_azr_revb``
   * - Eight-slice chip after the kit update, second mask set, high-PRF mode at 130 MHz
     - 8
     - ``freeport_azr``
     - ``freeport_azr_revb_fast``
   * - Wide-swath variant, 1,024 bins a slice, 117.5 MHz
     - 4
     - ``freeport_azr_wide``
     - ``freeport_azr_wide``

The seven levels of the eight-slice chip share one footprint, pin order and grid, so one place on
the chip takes any of them. ``freeport_azr_wide`` has its own outline, pin positions and feed points
(``signoff/power_sources_wide.toml``), and its ports and port budgets are those of the others.

Release 1.6 holds all eight levels, the two revision B levels among them. They were signed off in
R44, a ``make signoff`` from a clean checkout that recorded their figures, and with the release bars
in R45, the release run from a new clone of the release commit (record "Release 1.6"). The six
levels of release 1.5 come out of release 1.6 with the same final layouts and figures.

Release 1.5 holds all six levels, the wide derivative among them. They were signed off in R39, a
``make signoff`` from a clean checkout that recorded their figures, and with the release bars in
R40, the release run from a new clone of the release commit (record "Release 1.5"). The five levels
of release 1.4 were signed off in R33, its release run from a clean checkout, and come out of R40
with the same final layouts. The three levels of release 1.2 were signed off in R24, a ``make signoff`` that recorded their
figures, both levels of release 1.1 in R21, a ``make signoff`` from a clean checkout, and those of
release 1.0 in R14. Release 1.1 differs from release 1.0 only in its clock tree, whose
buffers are sized to their loads (Freeport-AZR specification, section Clock tree), and in the load
repair after routing. Function, floorplan, pins and grid are those of release 1.0. Figures below
name their run.

The frozen and ECO levels and their views are rebuilt from the checkout by the make targets below,
in this order.
Each target makes the ones before it, so ``make views`` alone builds everything from a clean
checkout. A stage runs again only when the content of its inputs or its command has changed.
The synthesis command names the checkout's absolute path, so a build folder taken to a checkout at
another path runs synthesis and every stage after it again.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Targets
     - Result
   * - 1
     - ``synth``
     - Synthesized netlist in ``build/flow``
   * - 2
     - ``floorplan``, ``pins``, ``scan``, ``pdn``, ``place``, ``dplace``
     - Stages ``2_1_floorplan`` to ``3_2_dplace`` in ``build/freeport_azr``
   * - 3
     - ``stitch``, ``cts``, ``repair``, ``grt``, ``route``, ``loads``, ``gds``
     - Final database, DEF, netlist and GDS of the frozen level (``6_final``) and the scan chain
       list ``scan_chains.txt``, in ``build/freeport_azr``
   * - 4
     - ``kit``
     - Restricted kit in ``build/kit``, derived from the installed kit at every call
   * - 5
     - ``eco-swap``, ``eco-repair``, ``eco-route``, ``eco-loads``, ``eco-synth``, ``eco``
     - Final database, DEF, netlist and GDS of the ECO level and the synthesized netlist with the
       same cell swaps, in ``build/freeport_azr_eco``
   * - 6
     - ``clip-synth``, ``clip-netlist``, ``metal-eco``, ``metal-fast``
     - The synthesis of the RTL with ``FREEPORT_AZR_CLIPPED`` in ``build/flow_clip`` and its copy
       with the kit ECO's swaps in ``build/clip``, and the metal levels' final databases, DEF,
       netlists and GDS in ``build/freeport_azr_metal_eco`` and ``build/freeport_azr_metal_fast``
   * - 7
     - ``revb-synth``, ``revb-netlist``, ``revb-eco``, ``revb-fast``
     - The synthesis of the RTL with ``FREEPORT_AZR_CLIPPED`` and ``FREEPORT_AZR_REVB`` in
       ``build/flow_revb`` and its copy with the kit ECO's swaps in ``build/revb``, and the revision
       B levels' final databases, DEF, netlists and GDS in ``build/freeport_azr_revb`` and
       ``build/freeport_azr_revb_fast``
   * - 8
     - ``views`` (``views-freeport_azr``, ``views-freeport_azr_eco``, ``views-freeport_azr_fast``,
       then the two metal levels, the wide derivative and the two revision B levels)
     - Hand-off views of each level in ``build/views/<level>/``
   * - 9
     - ``views-check``, ``signoff``
     - Check of every set of views, and sign-off of every level (``make -j 8 -k signoff``)

The wide derivative is built by the same targets with ``LEVEL=freeport_azr_wide``, which takes the
sources and defines of ``designs/freeport_azr_wide.json``, synthesizes into ``build/flow_wide`` and
writes its stages into ``build/freeport_azr_wide``. Its floorplan, pin and spare-field scripts are its
own (``flow/floorplan_wide.tcl``, ``flow/pins_wide.tcl``, ``flow/spares_wide.tcl``), with its
settings in ``flow/settings_wide.tcl``, its clock trunk and bank taps in ``flow/cts_wide.tcl`` and
its routed load repair in ``flow/loads_wide.tcl``.

The speed grade is built by the same targets in a make of its own, ``make LEVEL=freeport_azr_fast
gds``, which synthesizes into ``build/flow_fast`` and writes its stages into
``build/freeport_azr_fast``. The main make calls it for the speed grade's views (``fast-gds``) and
own checks (``fast-checks``). In R23 it took 42 minutes from a clean folder to GDS, 19 of them in
detailed routing and 11 in the routed load repair.

From a clean worktree to GDS the frozen level took 50 minutes, 32 of them in detailed routing and 7
in the routed load repair (R13). The ECO took 37 minutes, 32 of them in routing (R13). Both used 4
threads, and 8 for the routing stages. ``FROZEN_DIR=DIR`` makes the ECO read the
final stage of another folder as it is, without building the frozen level.

Outline and pins
----------------

The outline has been fixed since the RTL freeze (Freeport-AZR specification, section RTL freeze).
The die is 1,981.92 x 1,330.56 um and holds a core of 1,961.76 x 1,307.88 um, 10.08 um in from the
east and west edges and 11.34 um from the north and south edges. Coordinates below are in um from
the die's southwest corner.

Pins are placed in fixed regions of each edge, most of them taken from the macro positions. Within a
region the ports stay together in the order listed, buses from bit 0, running west to east on the
north and south edges and south to north on the east and west edges, at least 2 um apart (2.1 um on
Metal3 and 2.4 um on Metal2 in R7). Pins on the east and west edges are on Metal3, pins on the north
and south edges on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 8 36 34 22

   * - Edge
     - Ports in order
     - Region
     - Span in R7
   * - West
     - ``rx_pulse[4]``, ``rx_q[15:0]``, ``rx_ready``, ``rx_sol``, ``rx_valid``
     - Mouth of channel B, between history rows 3 and 4 (y 255.60 to 336.42)
     - y 295.68 to 335.58
   * - West
     - ``rx_i[15:0]``, ``rx_pulse[3:0]``
     - Mouth of channel A, between history rows 1 and 2 (y 739.44 to 820.26)
     - y 778.68 to 818.58
   * - East
     - ``az_i[15:0]``, ``az_q[15:0]``, ``az_ready``, ``az_sol``, ``az_valid``
     - Within 80 um of the midpoint between the two weight SRAMs (y 585.28 to 745.28)
     - y 658.98 to 730.38
   * - North
     - The 94 AHB-Lite pins in name order, ``haddr[11:0]`` first and ``hwrite`` last
     - Over the history banks (x 10.00 to 943.68)
     - x 719.52 to 942.72
   * - South
     - ``clk_dsp``, ``clk_fab``
     - Southwest corner (x 15 to 35)
     - x 30.72 and 33.12
   * - South
     - ``rst_dsp_n``, ``rst_fab_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - West half of the edge (x 60 to 990.96)
     - x 61.92 to 107.52

The range input is split between the two channels in name order, so ``rx_pulse`` has bits 3 to 0 in
channel A and bit 4 in channel B. The clock pins stand beside the root buffer of the ``clk_dsp``
tree.

``make views`` writes the pin order of each level into ``freeport_azr_pins.csv`` in
``build/views/<level>/``. Each signal pin has a row with the columns ``edge``, ``order``, ``port``,
``direction``, ``layer`` and ``position_um``, the position of the pin's centre along its edge. The
three files are the same, because the ECO and the speed grade keep the frozen pins.

Supplies
--------

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide and running the full height
of the core. They come in pairs, VSS to the west and VDD 20.16 um east of it, and the pairs repeat
every 100.8 um. The VSS straps are centred at x = 23.08 + n x 100.8 um and the VDD straps at
x = 43.24 + n x 100.8 um, for n = 0 to 19.

TopMetal2 is left to the chip, and the block's GDS holds no TopMetal2 shape (R7). The chip's
TopMetal2 straps run east to west over the block and join each TopMetal1 strap of their own net
where they cross, through TopVia2. They must keep the kit's wide-line spacing rule TM2.bR, which
asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and the two run side
by side for more than 50 um. Over the block the rule applies between the chip's VDD and VSS straps
and between a strap and any TopMetal2 route beside it. The block's own check of the rule
(``make tm2-spacing``) reads only the block's GDS, so the chip's DRC must cover it.

The static drop analysis of sign-off feeds each net at ideal supply points on its TopMetal1 straps,
placed where it assumes the chip's TopMetal2 straps cross them. These rows lie at
y = 61.74 + n x 100.8 um for n = 0 to 12, beginning 50.4 um above the core's south edge. The chip's
grid should therefore have a VDD and a VSS strap close to each of these rows, with a via at every
crossing with a TopMetal1 strap of its net. A sparser grid raises the block's drop above the figures
below. The feed list of the sign-off configuration is written by ``scripts/power_sources.tcl`` from
the grid, 260 points on each net, and ``make power-sources-check`` compares it with the grid that the
flow builds. Up to R8 the list lacked the easternmost VDD strap (x = 1,958.44 um), so R7 and R8 were
analysed with 247 VDD points, which made their VDD drop slightly pessimistic near the east edge.

The specification limits the static drop to 2.5% of the supply on each rail (30 mV at 1.2 V). That
limit is the budget of the whole path from the chip's supply pads to the block's cells, shared
between the two levels, because the drop of the chip's grid up to the feed points and the drop
inside the block add. The chip's grid must therefore be held to the budget less the block's own
drop. The block's drop is computed at the workload's power with ideal supplies at the feed points.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - Run
     - Power
     - Block's drop, worst rail
     - Share of the budget
     - Left to the chip
   * - R7
     - 54.0 mW
     - 0.18% (2.1 mV)
     - 7%
     - 2.32% (27.9 mV)
   * - R8
     - 55.0 mW
     - 0.17% (2.1 mV)
     - 7%
     - 2.33% (27.9 mV)
   * - R14, frozen level
     - 55.6 mW
     - 0.16% (1.9 mV)
     - 6%
     - 2.34% (28.1 mV)
   * - R14, ECO level
     - 56.7 mW
     - 0.21% (2.5 mV)
     - 8%
     - 2.29% (27.5 mV)
   * - R21, frozen level (release 1.1)
     - 46.6 mW
     - 0.16% (2.0 mV)
     - 7%
     - 2.34% (28.0 mV)
   * - R21, ECO level (release 1.1)
     - 47.7 mW
     - 0.16% (2.0 mV)
     - 7%
     - 2.34% (28.0 mV)
   * - R24, speed grade (release 1.2)
     - 51.5 mW
     - 0.09% (1.1 mV)
     - 4%
     - 2.41% (28.9 mV)

Clocks
------

``clk_dsp`` (8.51 ns, 7.69 ns at the speed grade) and ``clk_fab`` (16.0 ns) are asynchronous, and
the block's crossings assume no phase relation between them. ``clk_dsp`` drives a tree with a designed trunk from a root buffer
at the southwest corner (Freeport-AZR specification, section Clock tree), limited to 3.0 ns of
insertion delay and 0.6 ns of skew over every sink at every corner. ``clk_fab`` has no such limit.

The insertion delay and skew below are given for balancing the block's clocks at the chip. They are
measured at the pins by ``scripts/clock_report.tcl`` on the extracted final layout, one corner at a
time. The insertion delay runs from the clock pin, driven by the ``sg13g2_buf_8`` of the SDC, to the
latest register or SRAM clock pin, and falling-edge registers count at the arrival of the falling
edge. The skew is the latest arrival less the earliest, and the mean is taken over every sink of
the clock. ``clk_fab`` is measured the same way and is reported without a limit. The timing models
of the hand-off views carry the same trees as clock-tree arcs on the clock pins, without the driver
(see Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Clock, level and figure
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
     - Run
   * - ``clk_dsp``, frozen, insertion delay
     - 2.452 ns
     - 1.601 ns
     - 1.102 ns
     - R21
   * - ``clk_dsp``, frozen, skew
     - 0.451 ns
     - 0.324 ns
     - 0.230 ns
     - R21
   * - ``clk_dsp``, frozen, mean arrival
     - 2.163 ns
     - 1.382 ns
     - 0.943 ns
     - R21
   * - ``clk_dsp``, ECO, insertion delay
     - 2.516 ns
     - 1.647 ns
     - 1.135 ns
     - R21
   * - ``clk_dsp``, ECO, skew
     - 0.463 ns
     - 0.337 ns
     - 0.242 ns
     - R21
   * - ``clk_dsp``, ECO, mean arrival
     - 2.235 ns
     - 1.428 ns
     - 0.972 ns
     - R21
   * - ``clk_fab``, frozen, insertion delay
     - 1.683 ns
     - 1.075 ns
     - 0.734 ns
     - R21
   * - ``clk_fab``, frozen, skew
     - 0.411 ns
     - 0.270 ns
     - 0.191 ns
     - R21
   * - ``clk_fab``, frozen, mean arrival
     - 1.513 ns
     - 0.965 ns
     - 0.651 ns
     - R21
   * - ``clk_fab``, ECO, insertion delay
     - 1.872 ns
     - 1.206 ns
     - 0.820 ns
     - R21
   * - ``clk_fab``, ECO, skew
     - 0.555 ns
     - 0.375 ns
     - 0.262 ns
     - R21
   * - ``clk_fab``, ECO, mean arrival
     - 1.573 ns
     - 1.002 ns
     - 0.673 ns
     - R21
   * - ``clk_dsp``, speed grade, insertion delay
     - 2.450 ns
     - 1.591 ns
     - 1.091 ns
     - R24
   * - ``clk_dsp``, speed grade, skew
     - 0.429 ns
     - 0.314 ns
     - 0.225 ns
     - R24
   * - ``clk_dsp``, speed grade, mean arrival
     - 2.163 ns
     - 1.371 ns
     - 0.929 ns
     - R24
   * - ``clk_fab``, speed grade, insertion delay
     - 1.850 ns
     - 1.179 ns
     - 0.793 ns
     - R24
   * - ``clk_fab``, speed grade, skew
     - 0.542 ns
     - 0.346 ns
     - 0.228 ns
     - R24
   * - ``clk_fab``, speed grade, mean arrival
     - 1.571 ns
     - 1.003 ns
     - 0.678 ns
     - R24
   * - ``clk_dsp``, wide derivative, insertion delay
     - 2.795 ns
     - 1.833 ns
     - 1.270 ns
     - R39
   * - ``clk_dsp``, wide derivative, skew
     - 0.462 ns
     - 0.372 ns
     - 0.295 ns
     - R39
   * - ``clk_dsp``, wide derivative, mean arrival
     - 2.515 ns
     - 1.592 ns
     - 1.078 ns
     - R39
   * - ``clk_fab``, wide derivative, insertion delay
     - 2.039 ns
     - 1.293 ns
     - 0.880 ns
     - R39
   * - ``clk_fab``, wide derivative, skew
     - 0.446 ns
     - 0.258 ns
     - 0.169 ns
     - R39
   * - ``clk_fab``, wide derivative, mean arrival
     - 1.809 ns
     - 1.174 ns
     - 0.802 ns
     - R39

The speed grade's ``clk_fab`` spreads as far as the ECO level's. Its gated register-file entries
arrive from 1.31 ns at the slow corner and the read-back registers, two levels below their gate, at
up to 1.85 ns (record "Speed grade, first pass"). Its worst hold slack at the AHB inputs is
+0.072 ns (R24).

Release 1.0 gave ``clk_dsp`` 2.475 ns of insertion delay and 0.500 ns of skew at the slow corner
(2.532 and 0.513 ns at the ECO level, R14), and ``clk_fab`` 1.703 ns and 0.434 ns (1.779 and
0.470 ns at the ECO level, measured on the layouts of R17). The port budgets below count from a
different mean, that of the registers alone (see Port budgets).

Port budgets
------------

The port budgets are the maximum input and output delays of ``constraints/func.sdc``. They count
from the mean clock arrival at the block's registers. At each corner this is the mean propagated
latency of the active edge over the register clock pins of the port's clock, with SRAM clock pins
and clock gates left out, and it is measured on the layout when the SDC is read. Before the clock
tree is built it is the clock edge at the pin. An input budget is the time after that
arrival by which the input must be stable at the pin. An output budget is the time that the chip
takes from the pin to its capturing register, setup included. Every minimum delay is 0. The
hand-off copies of the SDC hold the measured arrival as a reference pin of each port delay (see
Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Clock
     - Budget
     - Driver or load
   * - ``rx_valid``, ``rx_sol``, ``rx_pulse``, ``rx_i``, ``rx_q`` (west)
     - ``clk_dsp``
     - 3.4 ns
     - ``sg13g2_buf_4``
   * - ``rx_ready`` (west)
     - ``clk_dsp``
     - 3.4 ns
     - 20 fF
   * - ``az_ready`` (east)
     - ``clk_dsp``
     - 3.8 ns
     - ``sg13g2_buf_4``
   * - ``az_valid``, ``az_sol``, ``az_i``, ``az_q`` (east)
     - ``clk_dsp``
     - 3.8 ns
     - 20 fF
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hmastlock``, ``hwdata``, ``hready`` (north)
     - ``clk_fab``
     - 8.0 ns
     - ``sg13g2_buf_4``
   * - ``hreadyout``, ``hrdata``, ``hresp`` (north)
     - ``clk_fab``
     - 8.0 ns
     - 20 fF
   * - ``rst_dsp_n``, ``scan_en``, ``scan_mode``, ``scan_in[5:0]``
     - ``clk_dsp``
     - 2.1275 ns (a quarter period; 1.9225 ns at the speed grade)
     - ``sg13g2_buf_4``
   * - ``scan_out[5:0]``
     - ``clk_dsp``
     - 2.1275 ns (a quarter period; 1.9225 ns at the speed grade)
     - 20 fF
   * - ``rst_fab_n``, ``scan_in[7:6]``
     - ``clk_fab``
     - 4.0 ns (a quarter period)
     - ``sg13g2_buf_4``
   * - ``scan_out[7:6]``
     - ``clk_fab``
     - 4.0 ns (a quarter period)
     - 20 fF
   * - ``clk_dsp``, ``clk_fab``
     -
     -
     - ``sg13g2_buf_8``

The budgets hold for these drivers and loads. A heavier load at an output or a slower transition at
an input lengthens the block's part of the path, which the timing models show but the block's
sign-off did not cover. Every output is driven from a register, and every input goes to a register
through at most the logic of its interface (valid/ready decode, address phase register). The reset
ports also have a bound of one ``clk_dsp`` period (8.51 ns, 7.69 ns at the speed grade) from the pin
to every register that they reach and no hold check, since they are asserted asynchronously. The
speed grade's port budgets are the other levels' in ns. ``scan_en`` and ``scan_mode`` are held at 0 in the
functional mode. In the shift mode (``constraints/shift.sdc``) every port has a quarter of the 40 ns
shift period, 10 ns, against its clock, with the same drivers and loads.

Resets and bus
--------------

Both resets are active low and asserted asynchronously. Each is released inside through a
``reset_sync`` of its own domain, so the chip need not time the release to either clock. Each must
be held low for at least 128 ns (8 ``clk_fab`` cycles, 15 ``clk_dsp`` cycles) with both clocks
running, which covers the three cycles that a reset copy needs to reach the other domain and the
pipelines. Either reset may be applied alone, and the two may be asserted and released in either
order. The outcome of each is given in the Freeport-AZR interface document, section Resets.

Either reset clears both ends of the weight handshake, and a load or readback taken before a fabric
reset holds back a new request until it has finished, so a WLOAD or WREAD needs no wait beyond the
first access given in the Freeport-AZR interface document, section Resets. The slave's
``hreadyout`` is low while ``rst_fab_n`` is low and for two ``clk_fab`` edges after it rises, so on a
bus shared with other slaves the block must not be addressed in that time. The bus master is
expected to share ``rst_fab_n``.

Test
----

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. In shift mode ``scan_en`` and
``scan_mode`` are 1, both resets are held high, and both clock ports run at 25 MHz (40 ns).
``scan_mode`` makes every ``reset_sync`` pass its reset port straight through, so the tester
controls the registers' resets directly. With ``scan_en`` at 1 every clock gate is open. Both must
be tied to 0 in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Chains
     - Registers
     - Ports timed against
     - Flops, frozen level (R46)
   * - 0
     - Falling-edge SRAM input registers
     - ``clk_dsp``
     - 459
   * - 1 to 3, and 5
     - Rising-edge ``clk_dsp`` registers
     - ``clk_dsp``
     - 605 each
   * - 4
     - Rising-edge ``clk_dsp`` registers
     - ``clk_dsp``
     - 606
   * - 6 and 7
     - ``clk_fab`` registers
     - ``clk_fab``
     - 866 each

The chains of the frozen level hold 5,217 scan flops, 59 of them spare flip-flops (R46). The
longest sets the length of a load, 866 shifts or 34.6 us at 25 MHz. The revision B levels add their
four registers to chain 5, or at 130 MHz three to chain 5 and one to chain 1 (R46). Chain 0 shifts on the falling edge of ``clk_dsp``, so ``scan_in[0]`` is
captured and ``scan_out[0]`` launched at that edge. Both of its ends stand near its ``scan_in`` pin.

The stitching stage writes the flops of each chain in order into ``scan_chains.txt`` in the frozen
level's build folder. The ECO keeps these chains, and its final stage stops if a chain of its layout
differs from that list. The list is not among the hand-off views. The project's scan flush
(``scripts/scan_flush.sh``) checks the length and contents of each chain on the final netlist at
zero delay, and the shift timing is checked in the shift mode at sign-off.

Spare field
-----------

Every level of release 1.3 carries the same spare field: 59 clusters of 24 cells each and nine
clock gates, 1,434 cells in all, at the same places (Freeport-AZR specification, section Spare
cells). The field sits in the base layers, so a functional fix found after the masks are made needs
new masks for Metal1 to Metal5 and their vias only. The clusters are listed with their places
and clock gates by ``make spare-report`` in ``spares/`` beside each level's final
database, and ``make spare-picture`` draws them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Names
   * - Cluster ``N``
     - ``spare_N_inv_0``, ``spare_N_inv_1``, ``spare_N_nand2_0``, ``spare_N_nand2_1``,
       ``spare_N_nor2_0``, ``spare_N_nor2_1``, ``spare_N_and2``, ``spare_N_or2``, ``spare_N_xor``,
       ``spare_N_xnor``, ``spare_N_mux``, ``spare_N_a21oi``, ``spare_N_o21ai``, ``spare_N_nand4``,
       ``spare_N_nor4``, ``spare_N_buffer``, ``spare_N_flop``, ``spare_N_diode_0``,
       ``spare_N_diode_1``
   * - Ties of cluster ``N``
     - ``spare_N_high`` and ``spare_N_low_0`` to ``spare_N_low_3``, each driving the net of its
       name with ``_net`` added
   * - Clock gate ``G``
     - ``spare_gate_G``, its tie ``spare_gate_G_low`` on ``spare_gate_G_low_net``, its gated
       branch ``spare_clock_G``

A fix follows the procedure of the specification. Inputs are lifted from their ties and outputs
joined in metal, only the changed nets are routed again, and antennas are cured with the cluster's
two diodes or a jump to a higher layer. A fix that needs a register lifts the enable of its group's
gate from ``spare_gate_G_low``, which starts the clock of the group's other spare registers too.
Their D inputs are tied low, so they load zeros and change nothing but power. The spare registers
stay in their chains, and a fix must keep the chain order, since the test program follows
``scan_chains.txt``.

The block's constraints in both modes take the enables of the spare clock gates as 1, because the
timer holds a gate's output at 0 from its tied enable even while ``scan_en`` is 1. The SDC views
carry this ``set_case_analysis`` on ``spare_gate_*/GATE``, and a flat run of the chip must keep it,
or the spare registers are left without a clock and their scan inputs unconstrained.

The procedure was carried out once on a scratch copy of the ECO level (record "Metal-only fix"):
two spare inverters in front of one load pin 200 um from their cluster, with four nets routed
again and every other wire, cell and the grid as they were. ``make metal-fix`` and
``make metal-fix-signoff`` repeat it. Detours of 600 to 1,400 um broke no antenna rule, and one
of the cluster's diodes was put on a changed net in metal alone (record "Metal-only fix, longer
detours and a diode"). The stage refuses a fix whose extracted setup or hold slack is negative.
A jump to a higher layer is not yet a step of the stage: on a violation it uses the diodes and
stops once both are taken.

Hand-off views
--------------

``make views`` writes one set of views for each level of the block, from that level's final
database, netlist and GDS. The frozen layout's set is written into ``build/views/freeport_azr/``,
the kit-update ECO's set into ``build/views/freeport_azr_eco/``, the speed grade's into
``build/views/freeport_azr_fast/``, and the metal levels' into folders of their names. These sets
hold the same files under the same names, since their cell is ``freeport_azr``. The wide
derivative's set, in ``build/views/freeport_azr_wide/``, names its cell ``freeport_azr_wide`` in
every view, and its files carry that name (``freeport_azr_wide.gds``, ``freeport_azr_wide.lef``,
``freeport_azr_wide_slow_1p08V_125C.lib`` and so on). The views stage renames the netlist's module,
the GDS top cell, the LEF macro, each SPEF design and each SDC's current design, and writes the
Liberty with that cell name, and ``scripts/view_names.py`` checks every one of them in
``make signoff`` (R39). Each set is written again on every
run, so that it never mixes views of two layouts. ``VIEWS_FROM=DIR`` and ``ECO_VIEWS_FROM=DIR`` take
the final files of another folder as they are, without building the flow or the ECO.

The ECO and speed grade sets are extracted and timed with the restricted kit of the kit update
(``build/kit``): its
standard-cell Liberty, its extraction rules and its technology LEF, whose capacitance is 12% above
the installed kit's. The SRAM views are the installed ones at every level. Every session prints the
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

The abstract of release 1.1 has the outline, pins and obstructions of release 1.0's at both levels.
``make views-compare BASE_VIEWS=DIR`` compares each level's LEF with the one in ``DIR``, the
``build/views`` folder of another build, and the comparison with the views of release 1.0 (R17)
passed on those of R21. A chip that has placed release 1.0 can therefore take release 1.1 without
a change to its floorplan or routing over the block. ``make views-footprint`` compares the speed
grade's LEF with the frozen level's of the same build, and ``make views-compare`` compares it with
the frozen level's in ``DIR``. Both passed on the views of R24, the second against release 1.1's
(R22).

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

``make views-check`` checks the frozen and ECO sets, and ``make views-check-fast`` the speed
grade's. Each first fails unless the manifest shows every Liberty file,
extraction rules file and technology LEF taken from the level's kit, each timing session reading
the cell Liberty of its own corner alone, and every session reading the same database. It then
reads the LEF and the three Liberty files back in a new session and fails if a port of
``freeport_azr.v`` is missing from any of them. One instance of the block is timed at each corner
with propagated clocks, and the check fails unless the clock-to-output delay of every output falls
from slow to typical to fast. Each SDC must also read against the netlist and the level's kit alone,
without a warning. ``make views-check-test`` shows the check failing on a fast Liberty that holds
the slow corner's arcs and on a LEF without ``az_valid``, both in copies of the frozen layout's set,
and on an ECO set whose manifest names the installed kit's extraction rules.

Restricted kit
--------------

``make kit`` runs ``eco/derive_kit.tcl``, which reads the installed kit in
``$FLOW_HOME/platforms/ihp-sg13g2`` and writes the restricted kit of the kit update into
``build/kit``. The kit is derived again at every call, in under a second, and the ECO stages run
again when a derived file changes. Nothing is written until every file has been derived, so a stop
leaves the previous kit in place. The SRAM views are not derived, and every level uses the installed
ones under ``$PDK_ROOT``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File in ``build/kit``
     - Change from the installed kit
   * - ``lib/sg13g2_stdcell_<corner>.lib``, each corner
     - Six banned cells removed: ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1`` and ``sg13g2_mux2_1``
   * - ``lef/sg13g2_stdcell.lef``
     - The same six macros removed
   * - ``lef/sg13g2_tech.lef``
     - Area and edge capacitance (``CPERSQDIST``, ``EDGECAPACITANCE``) multiplied by 1.12 on every
       routing layer, Metal1 to TopMetal2
   * - ``IHP_rcx_patterns.rules``
     - Coupling and fringe capacitance multiplied by 1.12 in every pattern table of the seven
       layers
   * - ``setRC.tcl``
     - Capacitance of ``set_layer_rc`` (Metal1 to Metal5) and of ``set_wire_rc`` (signal and clock)
       multiplied by 1.12

Resistance and every other line are copied unchanged. ``make kit-check`` compares the result with
the installed kit, and ``make kit-check-test`` shows that comparison failing on a Liberty file with
``sg13g2_buf_1`` put back, an unscaled TopMetal2 edge capacitance and an unscaled Metal3 layer RC.

To derive the kit from another install of the same kit, set ``FLOW_HOME`` to the ``flow`` folder of
the OpenROAD-flow-scripts install that holds it and ``KIT`` to the folder to write::

    make kit kit-check FLOW_HOME=/path/to/flow KIT=build/kit-other

The script and the check read the install through ``FLOW_HOME`` alone, which make passes on from the
environment or the command line. ``KIT`` defaults to ``build/kit``. ``KIT_PLATFORM`` follows
``FLOW_HOME`` and serves only as the installed reference of ``kit-check-test`` and
``views-check-test``, so setting it alone changes neither the derivation nor the check. The script
stops on an install whose structure differs: routing layers other than Metal1 to TopMetal2, a banned
cell that is missing, a delay cell that is not banned, or an extraction table that it cannot read.
The ECO and its views take the kit named by ``KIT``, but the sign-off configuration of the ECO level
reads ``build/kit``, so a kit that the ECO level is to be signed off with must be derived there.
