Verification
============

The block is verified against the Freeport-AZR interface document by a self-checking testbench and
a reference model, both written from that document and not from the RTL. The model is a
SystemVerilog package that computes each pulse's blind interval, the taps and gap code of each bin,
the weighted sum with rounding and saturation, and the line start rule. The bench drives both
clocks asynchronously, with a ``clk_fab`` phase that changes with the seed, and compares every
output sample, register read and response with the model.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it covers
   * - ``+test=workload``
     - 18 pulses at the shortest supported interval (1,040 cycles), two lines each, ``az_ready``
       high. Every sample is checked, ``rx_ready`` must never fall, and the run prints the output
       samples per 1,000 cycles within lines. It is also the activity run for power.
   * - ``+test=backpressure +seed=1``
     - ``az_ready`` random, then held low for 4,000 and 2,500 cycles while a load and readbacks are
       made (DR-7)
   * - ``+test=resets +seed=1``
     - Each reset alone in mid-traffic and both together at the minimum length of 128 ns, from a
       random start, the first access after each reset, WEIGHTS_VALID and the line start after a
       datapath reset (DR-10), a fabric reset while a line is held (DR-11), WLOAD and WREAD during
       a datapath reset
   * - ``+test=loadreset +seed=1``, ``+seed=2``
     - A datapath, fabric or combined reset at every half cycle of a weight load, then readback of
       the set (old or new, never a mixture) and finally of all 256 sets (DR-6, DR-9); the same after
       a finished load, in functional and scan mode
   * - ``+test=seqlen +seed=1``
     - Sequence lengths 1, 4, 6, 7 and 32 with two or more blind candidates, and BLIND_COUNT read
       back against the model (DR-4)
   * - ``+test=windows +seed=1``
     - Every newest value, both grow sides, every centre, ties on both sides, blind candidates on
       each side of the window (DR-1, DR-12)
   * - ``+test=start +seed=1``
     - RUN start and the seventh complete pulse, a datapath reset in mid-line, RUN falling in
       mid-line, a one-cycle RUN pulse, restart with a new table, cut pulses, extra beats and
       out-of-range ``rx_pulse`` (DR-5, DR-8)
   * - ``+test=intervals +seed=1``
     - Pulse intervals from 3,000 cycles down to 1,040, and pulse P+2 offered around the cycle in
       which the last read of P's lines issues (DR-2)
   * - ``+test=ahb +seed=1``
     - AHB-Lite wait states from other slaves, back-to-back transfers, every size and misalignment,
       every ERROR case with its two-cycle response

Figures from ``make test`` at the commit that added this document: all ten runs pass in 5.7 s of
simulation, coverage is 100% of lines and branches, 28 of 30 mutants over all modules and 20 of 20
in control logic are caught, and the workload gives 1,000 samples per 1,000 cycles within lines.

Surviving mutants
-----------------

Two mutants survive every test that was written for them. Both are listed here as weaknesses of the
bench.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no test catches it
   * - ``u_weights.sram_ren`` stuck at 1 (weight store)
     - With a load, the SRAM also drives the written word on its output. The kit's model writes
       through, and no later read uses that output, so no port shows a difference.
   * - A constant address bit of the ``ahead`` table in the tap selector
     - Only ``ahead[0][0]`` is then never written. The mutant runs start from all ones, which is the
       value that the RTL always writes there.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it does
   * - ``scripts/xcheck.sh``
     - Four-state reset simulation of the RTL in Icarus Verilog: both resets together and each
       alone, from an all-unknown start, with the tables unwritten (DR-5, DR-8). No control output
       (``rx_ready``, ``az_valid``, ``az_sol``, ``hreadyout``, ``hresp``, ``scan_out``) may be
       unknown after reset. Fails on a skipped or 1 ns reset.
   * - ``scripts/scan_flush.sh``
     - Shifts a pattern through every scan chain of the final netlist and checks each chain's
       length and contents at ``scan_out``. Fails on a netlist with two scan inputs exchanged.
   * - ``scripts/check_floorplan.tcl``
     - Utilization, keep-outs, pin sides, macro orientation, capture-register distance to its pins,
       routing layers and scan flops of the placed design. Fails on a bank turned the wrong way up.
   * - ``scripts/clock_report.tcl``
     - ``clk_dsp`` insertion delay and skew over every sink at each corner, one corner per session
   * - ``scripts/hold_share.tcl``
     - Hold-buffer area as a share of the cell area
   * - ``scripts/tm2_spacing.py``
     - Spacing of TopMetal2 lines in the final GDS where one of them is wider than 5 um and they run
       side by side for more than 50 um (at least 5 um, the kit's TM2.bR). The block draws no
       TopMetal2, so the check finds no shape there. Fails on two 6 um lines 3 um apart.
   * - ``eco/check_eco.tcl``
     - Banned instances in the ECO database (none may remain) and the instances that were added,
       removed or resized beyond one-for-one swaps of banned cells, as a share of the frozen
       database's (at most 8%). Fails on the frozen layout and on a limit of 0.01%.
   * - ``eco/check_kit.tcl``
     - The restricted kit of the kit update against the installed one: no banned cell left, every
       other cell kept, capacitance 1.12 times and resistance unchanged on every routing layer.
       Fails on a kit with ``sg13g2_buf_1`` put back, or one layer left unscaled.

Known weaknesses
----------------

* The four-state simulation is X-optimistic at RTL (an unknown condition takes the else branch).
  On a gate-level netlist, releasing one reset long before the other leaves TABLES_READY or
  LOAD_BUSY unknown, which is taken as gate-level pessimism and was not resolved.
* The four-state simulation takes ``mac_array`` through Yosys, because Icarus rejects one of its
  variable part-selects, so that module is not simulated from its source there.
* The scan flush checks connectivity at zero delay. It does not check the order of flops within a
  chain or the shift timing.
* BLIND_COUNT saturation at 65,535 and a read within three ``clk_fab`` cycles of its clear are not
  exercised.
* The latency of 7 cycles is checked by an assertion in the RTL, since it is not visible at the
  ports.
* The comparison of the final netlist with the RTL does not prove the registers that synthesis
  merges (listed under ``[[retimed]]``) or what they feed. On the R6 layout, 80 of 17,690 compare
  points rested on 20,000 random cycles, and 34 registers behind the merged ones never changed in
  those cycles (``u_taps.select_s0``, ``u_mac.sum_i[19]`` and others), because random port
  activity never starts a line. For them the gate-level run of the testbench is the only check.
