Clean make signoff: every check met, the frozen run failed on its pending row (R13)
=================================================================================

R13 is ``make -j 3 -k signoff RECORD=--record`` from a new clone of commit 158b2df with an empty
``build/``. It built both levels to GDS with the routed load repair, the antenna split in both
routing stages and distinct names for the split buffers, and ran every own script with its failure
test.

The frozen level routed as in R12, and its loads stage again resized 3 cells and added 2 buffers.
The split buffers are now ``antenna_split_buffer19852`` and ``antenna_split_buffer19853`` on nets
``antenna_split_net*``, and the scan flush that stopped R12 passed. Its sign-off run (36 minutes)
gave::

    FAIL  electrical   19 of 20 items passed, 74 s
            fail pending/*: nothing fails under the pending row freeport_azr:electrical: remove the row
    SIGNOFF FAIL freeport_azr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every pin met its slew, load and fanout limit at every corner and in both modes (worst load
``_54590_/Y``, 260.6 fF against 300 at the slow corner). The one failing item is the pending row
of the R11 load, which sign-off refuses to keep once nothing fails under it. The rows of both levels
were removed (commit 0a9792b) before the ECO's sign-off run started in the same build, and a new
clean run (R14) was started from that commit.

The ECO level built without a stop. Its routing stage split one antenna net, as in R12, and its
loads stage found nothing to repair::

    route: 12468 nets to route
    antenna: _58552_/A1 on net17303 split by antenna_split_buffer176 at the midpoint (pass 1)
    record: stage=3_route minutes=32.4 setup_wns_slow=0.635 ... hold_wns_fast=0.069 ... drc_markers=0 antenna_nets=0
    loads: 0 slew and load violations on the extracted layout

Its own checks passed: 0 banned instances, 175 changed cells of 44,460 (0.39%) beyond 8,003
one-for-one swaps, macros, rows, halos, blockages and supply wires equal to the frozen layout's,
clock insertion and skew at three corners, and hold share. The views of both levels were built and
passed their check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen, R13
     - ECO, R13
     - Limit
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.475 / 1.646 / 1.158 ns
     - 2.532 / 1.683 / 1.184 ns
     - 3.0 ns
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.500 / 0.353 / 0.253 ns
     - 0.513 / 0.362 / 0.262 ns
     - 0.6 ns
   * - Hold-buffer share of cell area (own script)
     - 0.30%
     - 0.35%
     - 8%
   * - Setup slack, slow corner, func / shift (sign-off)
     - +0.389 / +2.562 ns
     - +0.636 / +2.331 ns
     - >= 0
   * - Hold slack, fast corner, func / shift (sign-off)
     - +0.062 / +0.062 ns
     - +0.069 / +0.069 ns
     - >= 0
   * - Worst load at the slow corner (sign-off)
     - 260.6 fF
     - 273 fF
     - 300 fF
   * - Static IR drop, worst rail (sign-off)
     - 0.16% (1.9 mV)
     - 0.21% (2.5 mV)
     - 2.5%
   * - Power, workload at 117.5 MHz (sign-off)
     - 55.6 mW
     - 56.7 mW
     -
   * - Cell area, utilization (sign-off)
     - 742,423 um2, 59.3%
     - 758,149 um2, 59.9%
     -
   * - Router, DRC markers, LVS (sign-off)
     - 0, 0, clean
     - 0, 0, clean
     - 0

Scan flush of the frozen netlist: 8 chains of 459, 595, 595, 595, 596, 596, 860 and 861 flops,
5,157 in all, 925 shifts.

The ECO's sign-off run (41 minutes) read the emptied pending list and gave::

    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 1172 s
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. The ECO's setup slack rose from +0.389 to
+0.636 ns, since the drive-2 replacements are faster than the banned drive-1 cells at 12% more wire
capacitance. Its skew at the slow corner rose from 0.500 to 0.513 ns.

Not checked in R13: a passing frozen sign-off run (its only failure was the pending row), and
``signoff run --release``. DRC density rules and the inside of the SRAM macros are left out by
both decks (sign-off's notes).
