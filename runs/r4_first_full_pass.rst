First full pass (R4)
====================

The flow of commit 54ac08b was run from a clean worktree through synthesis, placement, scan
stitching, the clock tree, repair, global and detailed routing and GDS (about 42 minutes on 4
threads, 8 for detailed routing), and then ``signoff run`` on every check in both modes at all three
corners. The verdict was SIGNOFF FAIL with 19 checks passed. DRC (27 minutes), LVS, routing, antenna,
slack in every mode and corner, placement, grid, macros and the constraints checks passed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, slow corner, func
     - +0.153 ns
   * - Hold slack, fast corner
     - +0.035 ns
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.444 / 1.642 / 1.166 ns (limit 3.0)
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.548 / 0.417 / 0.310 ns (limit 0.6)
   * - Hold-buffer share of cell area (own script)
     - 0.12% (limit 8%)
   * - Router and DRC markers
     - 0 and 0
   * - Cell area, utilization of the core
     - 739,822 um2, 59.2%
   * - Core outline
     - 1,961.76 x 1,307.88 um
   * - Logic cells at synthesis (sign-off count)
     - 31,415

Most failures came from one fault of the clock-tree stage. It cloned clock gates under names equal
to their output nets, and every Verilog reader refused the final netlist::

    ERROR: Cannot add cell `\clock_gate_copy_1' because a signal with the same name was
    already created at .../layout/final.v:975.7-975.24!

So equivalence, the RTL comparison, structure, crossings, power, IR drop, gate simulation and the
project's scan flush could not run, and the parasitics check found the 48 clone nets without
parasitics. The clones now drive nets of their own names (commit 23b018a).

The other misses were real, and small:

* ``clocks``: one clock pin at the typical corner had a slew of 164 ps against 150
  (``u_mask.term[12]$_DFFE_PP_/CLK``).
* ``electrical``: ``A_MEN`` of bank 3 at 0.600 ns against a slew limit of 0.595 ns, the writer's
  ``write_data[19]`` register driving 343 fF against 300 fF, and a clock buffer of the read-back
  register gate with a fanout of 16 against 8.
* ``record``: no figures were recorded yet.

.. image:: pictures/release1_final.png

Not run in this pass: the static IR drop and power (blocked by the netlist fault above), and the
density rules of DRC, which sign-off leaves out for a block.
