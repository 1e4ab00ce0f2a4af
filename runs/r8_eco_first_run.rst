First run of the kit-update ECO (R8)
====================================

The ECO script was run on the signed-off layout of R7 with the restricted kit from ``make kit``
(``make eco`` with ``FROZEN_DIR`` set to a copy of R7's final stage, 33.3 minutes on 4 threads, 8
for detailed routing). The script swaps every banned cell one for one (``sg13g2_buf_1``,
``sg13g2_inv_1`` and ``sg13g2_mux2_1`` for their drive-2 versions, the delay cells for
``sg13g2_buf_2``), legalizes the swapped cells with every other cell locked, repairs timing with
the remaining cells, and reroutes the changed nets incrementally on the derived technology.

This run used the script before two later additions: a step in repair that gives a register clock
pin over 170 ps at the slow corner a buffer of its own, and the ``eco-synth`` target that writes
the synthesized netlist with the same swaps for the logic checks (used for the second sign-off
run below). The layout was not built again with the first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen (R7)
     - ECO (R8)
     - Limit
   * - Setup slack, slow corner (flow's extraction)
     - +0.197 ns
     - +0.364 ns
     - >= 0
   * - Hold slack, fast corner (flow's extraction)
     - +0.081 ns
     - +0.095 ns
     - >= 0
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.205 / 1.465 / 1.031 ns
     - 2.246 / 1.492 / 1.049 ns
     - 3.0 ns
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.314 / 0.246 / 0.178 ns
     - 0.311 / 0.247 / 0.180 ns
     - 0.6 ns
   * - Hold-buffer share (own script)
     - 0.37%
     - 0.32% (264 ``sg13g2_buf_2``)
     - 8%
   * - Banned instances (own script)
     - 8,036
     - 0
     - 0
   * - Changed cells beyond one-for-one swaps (own script)
     - -
     - 125 of 44,407 (0.28%): 116 added, 9 resized
     - 8%
   * - Router and DRC markers, antenna nets
     - 0, 0, 0
     - 0, not run, 0
     - 0

The own change count compares the ECO database with the frozen one, with fill and antenna cells left
out of both. 2,684 cells moved, all of them swapped cells legalized into the wider sites.

Sign-off was run on the ECO configuration for the timing and layout groups and the frozen check
only (``--only timing,layout,frozen``, 4.7 minutes)::

    PASS  frozen       6 of 6 items passed, 65 s
    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 161 s
    PASS  routing      7 of 7 items passed, 193 s
    PASS  ir           2 of 2 items passed, 281 s
    SIGNOFF PARTIAL freeport_azr_eco (not signed off): 16 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, drc, lvs, rebuilt, levels, goals, faults, record

Its figures: setup +0.363 ns (slow) and hold +0.095 ns (fast) at the raised capacitance (slow-corner
wire capacitance 532.7 pF against 473.9 pF for R7), worst register clock-pin slew at typical 78 ps,
static IR drop 0.17% (2.1 mV), power 55.0 mW, 0 router markers, 12,348 nets rerouted, 116 cells
added, 0 removed, 8,045 resized (the swaps among them) and 2,684 moved.

A second run took the function and logic groups (``--only function,logic``, with the synthesized
netlist carrying the same swaps from ``make eco-synth``)::

    PASS  equiv        6 of 6 items passed, 26 s
    PASS  crossings    7 of 7 items passed, 36 s
    PASS  gatesim      20 of 20 items passed, 76 s
    PASS  rtl          7 of 7 items passed, 218 s
    SIGNOFF PARTIAL freeport_azr_eco (not signed off): 11 passed; not run: ...

A third run took the decks (``--only decks``, 20.2 minutes)::

    PASS  lvs          11 of 11 items passed, 551 s
    PASS  drc          3 of 3 items passed, 1211 s

Every group of checks has passed on the R8 layout, but in three partial runs. A whole sign-off run,
which also takes the project group (lock, goals, record), has not been made on it, so the ECO is
not signed off. DRC density rules and the inside of the SRAMs were not checked, as for the frozen
level.

Weaknesses seen while the script was developed on the R6 layout: antenna repair after the
incremental route needed 6 of its 8 rounds on two long nets whose loads are all swapped
``sg13g2_mux2_2`` cells, and each round reruns the router's first passes. The clock-slew step
buffers register clock pins over 170 ps at the slow corner, a threshold taken from a measured
typical-to-slow slew ratio of 0.84, and is not derived from the typical-corner limit itself.
