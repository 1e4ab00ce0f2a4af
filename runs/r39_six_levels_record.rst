Six levels, record run with the derivative's new clock tree (R39)
=================================================================

R39 is ``make -j 3 -k signoff RECORD=--record`` from a new clone of commit 0af9773, the first run
of ``make signoff`` with the wide derivative among its levels. It rebuilt all six levels from
synthesis to GDS, ran every own script with its failure test, wrote the views of every level, and
judged each level with ``--record``. The make call exited 0 after 3 h 57 min, with a CI run beside
it for its first 30 minutes. Every level gave SIGNOFF PASS::

    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the figures. The run wrote the derivative's 15
figures into ``runs/signoff.csv`` and left the other levels' rows as they were. The release bars
were not judged; that takes a run of its own.

The derivative's clock tree
---------------------------

R37 missed the register clock-pin slew at typical on four pins (158.8 ps against 150 ps). The
probe of R37's tree stage found the cause in the gated subtrees. The serpentine cut of a large
gate's registers into groups of 32 ran along bands about 40 um high, so one group of the S4 gate
spanned x = 593 to 1,708 um on both sides of W1, and the builder's H-tree for it put a leaf buffer
at (1006, 554) um with three of its four registers at x = 1,641 to 1,648 um (222 fF once routed).
The tap gate's registers came out the same way. Spare leaf ``clknet_1_0__leaf_spare_clock_2`` stood
in the band and fed three spare registers in the south band through a 20 um gap between banks
(239 fF).

Commit 0af9773 changes the tree of the derivative only (``flow/cts.tcl``, ``flow/cts_wide.tcl``):

- A gate's registers are cut in halves, at the median while a group holds more than 32 and at its
  widest gap while it spreads over more than 400 um, with at least four registers a group.
- A leaf buffer more than 120 um from the middle of its registers is moved there.
- A register more than 400 um from its leaf buffer, or reached only round a macro, gets a leaf
  buffer of its own from the net above, and such registers within 120 um of each other share one.
- A gate whose latest register comes more than 0.2 ns (was 0.25 ns) after the mean of all
  registers is lifted up the gate tree.

The trials were judged at the tree stage on estimated wires, and the last one at global routing.

.. list-table:: Tree trials of the derivative, slow corner, estimated wires
   :header-rows: 1
   :widths: 40 15 15 30

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Finding
   * - R37 (serpentine groups)
     - 2.927
     - 0.507
     - 0.584 ns skew and 158.8 ps clock-pin slew once routed
   * - Halves, far registers at 250 um
     - 2.879
     - 0.550
     - Groups of one or two registers (``u_taps.weights[59]``, ``u_mac.sol_s4``) came 0.3 ns early
   * - At least four a group, leaf buffers moved
     - 3.014
     - 0.513
     - The stage stopped on the insertion limit. Spare registers about 240 um apart all moved to
       leaves of their own, and the long wires to those buffers made them the latest sinks
   * - Far registers at 400 um, lift at 0.2 ns
     - 2.958
     - 0.456
     - A far group kept four spare registers 540 um apart, since the split of far registers kept
       the minimum of four
   * - Far registers split one by one (commit 0af9773)
     - 2.874
     - 0.373
     - Global routing: 0 overflow, setup +0.162 ns (R37 +0.084 ns)

On the final layout of R39 the clock-pin slew is 89.6 ps at typical at its worst
(``u_output.count[0]``), 0 of 5,261 pins over 150 ps, and sign-off's ``clocks`` check passes. Each
bank's capture registers are clocked after their macro after the tree (0.108 to 0.125 ns) and on
the final layout (0.079 to 0.096 ns), and the read has +0.339 to +0.351 ns after the tree::

    bank                                 macro capture    lead
    g_bank[0].u_bank.u_sram.u_macro      2.531   2.613   0.081
    g_bank[1].u_bank.u_sram.u_macro      2.517   2.597   0.079
    g_bank[4].u_bank.u_sram.u_macro      2.364   2.460   0.096

.. list-table:: ``freeport_azr_wide``, R37 against R39
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R37 (72bcfdf)
     - R39 (0af9773)
   * - Verdict
     - SIGNOFF FAIL (clocks, record)
     - SIGNOFF PASS
   * - Setup, slow corner, func / shift
     - +0.102 / +1.127 ns
     - +0.206 / +1.118 ns
   * - Setup after detailed routing, extracted, before the load repair
     - -0.832 ns
     - +0.205 ns
   * - Hold, fast corner, func / shift
     - +0.059 / +0.059 ns
     - +0.073 / +0.073 ns
   * - ``clk_dsp`` insertion, slow / typical / fast
     - 2.762 / 1.725 / 1.173 ns
     - 2.795 / 1.833 / 1.270 ns
   * - ``clk_dsp`` skew, slow / typical / fast
     - 0.584 / 0.350 / 0.244 ns
     - 0.462 / 0.372 / 0.295 ns
   * - Register clock-pin slew at typical
     - 158.8 ps, 4 pins over
     - 89.6 ps, 0 pins over
   * - History read, final, worst to best bank
     - +0.303 to +0.323 ns
     - +0.304 to +0.318 ns
   * - History read after the tree
     - +0.330 to +0.351 ns
     - +0.339 to +0.351 ns
   * - Worst load at the slow corner (sign-off's extraction)
     - 89.4%
     - 86.8%
   * - Hold buffers
     - 0.32% of cell area
     - 0.35% (290 ``sg13g2_buf_2``)
   * - Static IR drop, worst rail
     - 0.07%
     - 0.07% (0.795 mV)
   * - Workload power (SRAMs)
     - 54.56 mW (19.76 mW)
     - 54.25 mW (19.76 mW)
   * - Cell area
     - 743,149 um2
     - 744,033 um2
   * - Detailed routing / load repair time
     - 2,054 s / 464 s
     - 2,543 s / 946 s (beside two other levels' routing)

The extracted setup after detailed routing is now +0.205 ns, where R37 read -0.832 ns and its load
repair had to close it. R37's record put that down to the multiply-accumulate logic on both sides of
W1. Both runs start from the same placed layout (the stages up to the scan stitch are unchanged), so
the miss came with R37's clock tree and not with the placement.

Own checks of the derivative
----------------------------

``make signoff`` now runs the derivative's own checks in its own make (``make wide-checks``): the
clock report at three corners with its failure tests, the hold-buffer share, the floorplan check
and its failure test, the feed points and their failure test, the four-state reset simulation of
the RTL and of the netlist with the derivative's defines, the scan flush through its eight chains
(611, 467, 611, 611, 611, 612, 869 and 869 registers) and its failure test, the TopMetal2 spacing,
the banned-cell check, the read-path report after the tree and on the final layout with the capture
rule and the +0.25 ns floor after the tree, and the report's failure test (bank 0's macro behind
three more buffers gives ``FAIL: the read of g_bank[0].u_bank.u_sram.u_macro has 0.018 ns of slack,
less than 0.25 ns`` and ``FAIL: the capture registers of g_bank[0].u_bank.u_sram.u_macro are
clocked 0.206 ns before its macro``). Its views are written with the cell
named ``freeport_azr_wide`` and checked by ``scripts/view_names.py``, which fails on a set whose GDS
keeps the name ``freeport_azr``. After sign-off the load margin (86.8%) and the spare report with the
workload's activity (73 clusters, 10 clock gates, farthest register 176.0 um, 0.05% of the power)
passed. Every one of these passed, and every failure test failed as it should.

::

    XCHECK PASS RTL (9 runs): 275592 clk_dsp and 146581 clk_fab cycles, 5446 register reads, no unknown control output
    XCHECK PASS build/flow_wide/.../1_synth.v (9 runs): 245553 clk_dsp and 130604 clk_fab cycles, 4929 register reads, ...
    PASS: clk_dsp insertion and skew at slow
    PASS: every output at most 90% of its limit, worst 86.8%
    PASS: netlist, LEF, both SDCs, three Liberty and SPEF views and the GDS of build/views/freeport_azr_wide name the cell freeport_azr_wide

Released levels
---------------

The synthesized netlists of the frozen level, the ECO level and the speed grade passed
``make netlist-digest-check`` against release 1.4's digest, and the final DEF of each of the five
released levels equals R33's byte for byte (``cmp``). Their sign-off figures equal R33's in every
report figure but the bench's simulation time.

.. figure:: pictures/r39_wide_routed.png

   The routed derivative with the registers of each unit and the spare clusters highlighted (R39)

Not done in R39: the release bars, which take a clean run with ``RELEASE=--release`` of its own.
As a probe, ``signoff run signoff/freeport_azr_wide.toml --release`` on R39's build, with an output
folder of its own, gave ``SIGNOFF PASS freeport_azr_wide: 30 passed`` (``record`` compared the
figures with the rows just written). That is not a release run. The derivative's
spare field is 73 clusters and 2.76% of its cell area, over the plan's under 2%, as in R34.
