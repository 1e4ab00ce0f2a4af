CLIPPED by a metal-only fix at both metal levels (R32)
======================================================

R32 made STATUS bit 7 CLIPPED on the spare field of the ECO level and of the speed grade, as the
levels ``freeport_azr_metal_eco`` and ``freeport_azr_metal_fast`` (Freeport-AZR specification,
section Output clip flag). It started from release 1.3's final layouts of R31, copied with their
build folder, and ran with the files of commit ef0fdf7, which added the patches, the digest check and the fix. The fix was first run on scratch copies, then by
``make metal-eco`` and ``make metal-fast`` at four threads, and each level was signed off by
``make signoff-metal-eco RECORD=--record`` and ``make signoff-metal-fast RECORD=--record``, which
also wrote the two levels' rows into ``runs/signoff.csv``. The three base levels were not built
again in R32.

The patched copy
----------------

``make clip-test`` ran the patched bench with its coverage and mutants on the patched RTL. All twelve
runs passed, with 99.70% of lines and 99.63% of branches covered and 28 of 30 mutants over all
modules and 19 of 20 in control logic caught. The three survivors are those of the frozen RTL. The
synthesis of the patched RTL (``make clip-netlist``) keeps ``u_mac.clipped`` and both registers of
``u_crossings.u_sync_clipped``, and the early run of both metal levels on it passed.

First attempt: one repeater on each long net
--------------------------------------------

The first mapping took the clear of RUN rising from the pulse writer's cluster 14 to the sticky
flag in cluster 37, about 1,300 um, through one ``sg13g2_buf_4``. The scratch routing broke the
antenna rule on that net and on the crossing, and both diodes of cluster 37 did not cure the
first::

    special-net routing, round 1: 45325 nets held, 2 DRC markers, 2 antenna violations on the
            changed nets, 0 changed nets unrouted, 3.8 min in the scratch session
    antenna: spare_37_diode_0 lifted from spare_37_low_3_net onto clip_run_start_far
    antenna: spare_14_diode_0 lifted from spare_14_low_3_net onto clip_crossing
    special-net routing, round 3: 45324 nets held, 2 DRC markers, 1 antenna violations ...
    ERROR: antenna violation on clip_run_start_far, and both of cluster 37's diodes are in use

``check_antennas -verbose`` on the scratch layout showed the cause at the gate of
``spare_37_nand2_0/B``::

    Layer: Metal3  Cumulative area ratio: 422.86  Required ratio: 200.00 (VIOLATED)
    Layer: Metal4  Cumulative area ratio: 806.16  Required ratio: 28272.00

The router joined both diodes to the net above Metal3, so they raised the allowed ratio from Metal4
on and left the long Metal3 run attached to the gate unprotected. The two DRC markers were a short
on Metal2 between ``clip_set_n`` and the held net ``net19056`` beside cluster 37. The routing loop
took antennas first and never let that net go.

Fixes. The clear is now repeated in the buffers of clusters 23, 26, 28 and 34, so that no piece is
longer than about 310 um. The routing loop lets the held nets that the markers name go in the same
round as a diode.

Second attempt: a reset net over its fanout
-------------------------------------------

With the repeaters, the ECO level routed clean in two rounds, with ``net19056`` let go and one
diode on the crossing, and its sign-off passed every check but two. ``electrical`` failed on one
pin, and ``record`` had no row yet::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst place15742/X 9 (at most 8)

The fix had joined the second synchronizer register's reset to the nearest fabric reset net, which
already drove eight loads. The rule now takes the nearest reset net with fewer than eight loads,
and the script stops before routing if any changed net would drive more than eight.

The speed grade's scratch run in this state was discarded: the fix script was edited while it ran,
and OpenROAD read the edited lines and repeated part of the mapping after the routing, where
``global_route -end_incremental`` crashed (signal 11 in ``GlobalRouter::endIncremental``).

Build folder taken to another checkout
--------------------------------------

The first ``make metal-eco`` in the copied build folder ran synthesis and the floorplan stages of
both base levels again: the synthesis stamp holds its command, which names the checkout's absolute
path, and R31's checkout lay elsewhere. The make was stopped in the placement stage. The final
layouts of the base levels were not touched, the base-layer digests of both starts passed after
it, and the metal levels were then made with ``make -o eco -o kit -o fast-gds``.

The fixes
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - ``freeport_azr_metal_eco``
     - ``freeport_azr_metal_fast``
   * - Base-layer digest of the start
     - PASS, 138,024 instances, 347 rows
     - PASS, 137,987 instances, 347 rows
   * - STATUS select, ``hrdata[7]`` join
     - ``_32358_``; ``_62321_/A`` (the NAND input with the most slack, +1.789 ns of +1.591 to
       +1.789)
     - ``net15109``; ``_61871_/A`` (+2.044 ns of +1.000 to +2.044)
   * - Connections, cells with changed pins, nets routed
     - 76, 29, 65
     - 76, 29, 65
   * - Routing rounds, held nets let go
     - 2; ``net19056``
     - 2; ``net19341``, ``net16212``, ``sched[378]``, ``taps[74]``,
       ``clknet_3_6__leaf_clock_gated_45``, ``_15616_``
   * - Diodes
     - ``spare_14_diode_0`` on ``clip_crossing``
     - none
   * - Nets whose wires changed
     - 67 (66 of the fix, 1 let go)
     - 71 (65 of the fix, 6 let go)
   * - Layers changed
     - Metal1 to Metal5, Via1 to Via4; TopMetal1 and TopVia1 not
     - Metal1 to Metal5, Via1 to Via4; TopMetal1 and TopVia1 not
   * - Setup slack at the sticky flag's D, the first synchronizer's D, the joined pin (extracted)
     - +5.819, +7.094, +0.971 ns
     - +4.796, +6.303, +1.757 ns
   * - Stage time at four threads
     - 12.4 min
     - 21.7 min

The speed grade's first routing round ended with 12 markers after all 64 iterations of the
router, where held wires blocked pins of the fix; letting the six named nets go cleared them in the
second round. One of them is a leaf clock net, whose rerouted wire is timed by sign-off.

Sign-off
--------

Both runs gave SIGNOFF PASS with 30 checks passed (``record`` not applicable, since the runs wrote
the record), and every own script passed, its failure test failing as it should::

    SIGNOFF PASS freeport_azr_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_fast: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Metal levels against their base levels (base figures of R29 and R31)
   :header-rows: 1
   :widths: 30 18 17 18 17

   * - Figure
     - ``freeport_azr_eco``
     - ``..._metal_eco``
     - ``freeport_azr_fast``
     - ``..._metal_fast``
   * - Setup, func / shift (ns)
     - +0.117 / +2.325
     - +0.104 / +2.319
     - +0.149 / +1.648
     - +0.150 / +1.645
   * - Worst AHB output setup (ns)
     - +0.117 (``hrdata[0]``)
     - +0.104 (``hrdata[0]``)
     - +0.484 (``hrdata[3]``)
     - +0.484 (``hrdata[3]``)
   * - Hold, func and shift (ns)
     - +0.060
     - +0.060
     - +0.048
     - +0.047
   * - Worst load (``scripts/load_margin.tcl``)
     - 89.7%
     - 89.7%
     - 87.5%
     - 87.5%
   * - ``clk_dsp`` insertion / skew, slow (ns)
     - 2.586 / 0.500
     - 2.586 / 0.500
     - 2.506 / 0.484
     - 2.506 / 0.484
   * - Workload power (mW)
     - 46.88
     - 47.05
     - 51.77
     - 51.98
   * - Spare field's power, typical (mW)
     - 0.024
     - 0.085
     - 0.026
     - 0.092
   * - Cell area (um2)
     - 735,220
     - 735,220
     - 738,274
     - 738,274
   * - Registers
     - 5,157
     - 5,160
     - 5,157
     - 5,160
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 67
     -
     - 71
   * - IR drop, worst rail
     - 0.12%
     - 0.12%
     - 0.10%
     - 0.10%

The two enabled groups (``spare_gate_6`` on ``clk_dsp`` and ``spare_gate_1`` on ``clk_fab``) now
clock their twelve spare registers, which raised the field's share of the workload power from
0.024 to 0.085 mW (0.18%), inside the review's estimate of 0.05 to 0.1 mW. The ECO level's AHB
output slack fell by 13 ps at ``hrdata[0]``, whose path the fix does not change; the STATUS select
``_32358_``, which the fix loads with one more pin and rerouted, feeds that output's cone.

The own checks of each metal level: the base-layer digest of its start (PASS, and FAIL on a copy
with ``_33727_`` or ``_33526_`` moved by one site, naming the cell), macros, rows and supply wires
against the start (PASS), banned instances (0), ``clk_dsp`` insertion and skew at every corner
(PASS), hold-buffer share (0.48% and 0.56%), TopMetal2 spacing (no TopMetal2 line), the spare report
with the used list (PASS, and its failure test failing as it should), the scan flush through all
eight chains (5,216 scan flops, PASS, and FAIL with two scan inputs exchanged), the views with each
set's check, and the abstract LEF equal to its base level's.

.. list-table:: Loads of the ties of the used clusters after the fix (ECO level; the speed grade's
   are the same but ``spare_14_low_3`` at 8, whose diode it did not take)
   :header-rows: 1
   :widths: 12 88

   * - Cluster
     - Ties and loads
   * - 11
     - high 7, low_0 7, low_1 8, low_2 8, low_3 8
   * - 14
     - high 4, low_0 6, low_1 5, low_2 7, low_3 7
   * - 23, 26, 28, 34
     - high 8, low_0 7, low_1 8, low_2 8, low_3 8
   * - 33
     - high 8, low_0 8, low_1 8, low_2 8, low_3 8 (its ``inv_0`` keeps its input on ``low_1``)
   * - 37
     - high 1, low_0 3, low_1 5, low_2 7, low_3 2
   * - 40
     - high 4, low_0 5, low_1 7, low_2 8, low_3 4
   * - gate ties
     - ``spare_gate_1_low`` and ``spare_gate_6_low`` 0, every other gate tie 1

No tie drives more than eight loads. The used spares by master: 3 ``sg13g2_sdfrbpq_1``, 6
``sg13g2_buf_4``, 2 ``sg13g2_nand4_1``, 2 ``sg13g2_nor4_1``, 2 ``sg13g2_mux2_2``, 5
``sg13g2_inv_2``, 4 ``sg13g2_nand2_1``, 1 ``sg13g2_o21ai_1``, 1 ``sg13g2_and2_1``, 2
``sg13g2_slgcp_1`` and, at the ECO level, 1 ``sg13g2_antennanp``.

.. image:: pictures/r32_metal_eco_fix.png

``runs/pictures/r32_metal_eco_fix.png`` and ``r32_metal_fast_fix.png`` show the used spares and the
nets on their pins (``make metal-pictures``): the detect and the sticky flag at the multiply array in
the east, the long clear and crossing, and the synchronizer and read join in the north band.

CI (``.ci/run`` on a clean clone of ef0fdf7 with an empty HOME) passed in 800 s, with the patched
copy's design and bench checks and the early runs of both metal levels.

Not run in R32: the base levels' build and sign-off (their inputs are release 1.3's), a
``make signoff`` from a clean checkout over the five levels, and the release bars.
