Leaf buffers for registers on branch nets, first passing run (R7)
=================================================================

R7 is the flow of commit 1c5d24e, which differs from R6 only in the clock tree stage. The tree
builder had left five registers on nets that also drive tree buffers, among them
``u_mask.term[12]``, whose clock pin had 171 ps of slew at the typical corner in R6. The stage now
gives each such register a ``sg13g2_buf_4`` leaf buffer beside it::

    register u_mask.term[12]$_DFFE_PP_ moved from branch net clknet_5_8_0_clk_dsp_centre_regs to a leaf buffer

A first version of the rule also took the builder's dummy loads and the cloned clock inverters for
tree buffers, and moved 1,181 registers. That build was stopped after the tree stage, and the rule
now counts only buffers that drive something.

The layout was built in a worktree of its own from synthesis to GDS (the stages from the clock tree
on took 27.9 minutes) and ``make signoff`` was run on it, which rebuilds nothing that is up to date,
then runs the project's own checks and ``signoff run`` on everything (40.3 minutes). All own checks
passed. Sign-off passed 29 checks and failed only ``clocks``, on its row in ``signoff/pending``
under which nothing failed any longer. With the row removed (commit b42cce9), a second whole run of
``signoff`` on the same layout, with ``--record``, gave the first pass of the frozen level (35.1
minutes)::

    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of that run are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R6 (3b81c6b)
     - R7 (1c5d24e)
     - Limit
   * - Setup slack, slow corner, func
     - +0.246 ns
     - +0.199 ns
     - >= 0
   * - Hold slack, fast corner
     - +0.078 ns
     - +0.081 ns
     - >= 0
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.211 / 1.470 / 1.033 ns
     - 2.205 / 1.465 / 1.031 ns
     - 3.0 ns
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.427 / 0.323 / 0.232 ns
     - 0.314 / 0.246 / 0.178 ns
     - 0.6 ns
   * - Worst register clock-pin slew at typical (sign-off)
     - 171 ps
     - 72 ps
     - 150 ps
   * - Hold-buffer share of cell area (own script)
     - 0.36%
     - 0.37%
     - 8%
   * - Static IR drop, worst rail
     - 0.18% (2.2 mV)
     - 0.18% (2.1 mV)
     - 2.5%
   * - Power, workload at 117.5 MHz
     - 53.9 mW
     - 54.0 mW
     -
   * - Cell area, utilization of the core
     - 742,574 um2, 59.3%
     - 742,599 um2, 59.3%
     -
   * - Overflow, router and DRC markers
     - 0, 0 and 0
     - 0, 0 and 0
     - 0

Setup slack at global routing was +0.184 ns and after detailed routing +0.197 ns by the flow's own
extraction, against +0.199 ns at sign-off.

.. image:: pictures/r7_final.png

What sign-off left out, by its notes: DRC density rules and the inside of the SRAM macros in both
decks. The comparison with the RTL rests on 20,000 random cycles for 80 of 17,690 compare points,
and the verification document lists the registers behind those that the random cycles never moved.
