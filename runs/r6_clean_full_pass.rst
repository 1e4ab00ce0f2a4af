Clean full pass (R6)
====================

Commit 3b81c6b was built from a clean worktree to GDS in 36.5 minutes (4 threads, 8 for detailed
routing) and then run through ``signoff run`` on every check, both modes and all three corners, with
``--record`` (34.4 minutes, DRC 34 of them). It is the first full pass with the clock-gate naming
fault of R4 fixed and the wire-length limit of R5 taken out of repair. The verdict was SIGNOFF FAIL,
but every failure except two was a row of ``signoff/pending`` under which nothing failed any longer.
Equivalence, structure, crossings, gate simulation, power, IR drop, parasitics and electrical rules
now pass. The project's own checks all passed on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R4 (54ac08b)
     - R6 (3b81c6b)
     - Limit
   * - Setup slack, slow corner, func
     - +0.153 ns
     - +0.246 ns
     - >= 0
   * - Hold slack, fast corner
     - +0.035 ns
     - +0.078 ns
     - >= 0
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.444 / 1.642 / 1.166 ns
     - 2.211 / 1.470 / 1.033 ns
     - 3.0 ns
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.548 / 0.417 / 0.310 ns
     - 0.427 / 0.323 / 0.232 ns
     - 0.6 ns
   * - Clock-pin slew at typical (sign-off)
     - 164 ps
     - 171 ps
     - 150 ps
   * - Hold-buffer share of cell area (own script)
     - 0.12%
     - 0.36%
     - 8%
   * - Static IR drop, worst rail
     - not run
     - 0.18% (2.2 mV)
     - 2.5%
   * - Power, workload at 117.5 MHz
     - not run
     - 53.9 mW
     -
   * - Cell area, utilization of the core
     - 739,822 um2, 59.2%
     - 742,574 um2, 59.3%
     -
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0
     - 0

The two real misses:

* ``clocks``: one register clock pin at the typical corner has a slew of 171 ps against 150::

      fail slew/func/typ_1p20V_25C: 170.66 ps (at most 150), u_mask.term[12]$_DFFE_PP_/CLK; 1 of 5193 pins over

  The tree builder left this register on a branch net that also drives six ``sg13g2_buf_16`` leaf
  buffers and a dummy load. The register stands 320 um north of the net's driver, behind the
  buffers' input load. The clock tree stage now gives every register that it finds on such a net a
  ``sg13g2_buf_4`` leaf buffer of its own beside it.

* ``rtl``: 243 of 5,373 registers of the final netlist were reported with next states that differ
  from the RTL::

      fail registers: 243 of 5373 registers' next states differ from the RTL: u_taps.ahead[1][5],
      u_taps.ahead[1][6], u_taps.zero_s0, u_mac.tree_sum_i[33], u_mac.tree_sum_q[33] and 238 more

  Synthesis merges registers whose next states are equal or complementary and drops bits that are
  constant once loaded. Of the tap selector's 49 ``ahead`` bits 6 remain, the top bits of the
  partial sums and of the mask generator's offset and threshold are copies of the sign, and the two
  weight capture enables are one register. The comparison starts each register from a free value,
  so the RTL's unpaired registers take states that no run reaches, and everything they feed was
  counted as different. The equivalence of the final netlist with the synthesized one passed. The
  merged registers are now listed under ``[[retimed]]`` in the sign-off configuration, and a run of
  the ``rtl`` check alone on the R6 layout then passed, with 80 of 17,690 compare points resting on
  20,000 random cycles.

The other failures were rows of ``signoff/pending`` written after R4, which are now removed, and the
``record`` check, which compares only once ``runs/signoff.csv`` exists. The figures of this run were
written there.

.. image:: pictures/r6_final.png

Not checked in this run: DRC density rules, which sign-off leaves out for a block, and the inside
of the SRAM macros, which both decks take as black boxes.
