Survivors of the extra draws at 1,024 bins (R36)
================================================

R35 left nine survivors of the derivative's extra mutant draws (``signoff run
signoff/freeport_azr_wide.toml --only lock,design,bench,mutants --seed N``, seeds 3 to 5) without
an analysis. R36 traced each one to what it changes at the ports and decided from the interface
document whether that outcome is defined. Four got new cases at 1,024 bins, inside the existing
twelve runs and behind ``FREEPORT_AZR_WIDE``, so that the bench without defines stays release 1.4's
and the CLIPPED bench the patched one. Five stay open with a written reason. The RTL was not
changed.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Seed
     - Survivor
     - Outcome
   * - 3
     - ``!hold_op`` stuck at 1 in ``u_weights.acknowledge``
     - Caught by the backpressure run: 1,200 WREAD writes retried on ERROR while lines run. A
       readback then toggles the acknowledge twice, 17.02 ns apart, and a second toggle within
       1.02 ns before a ``clk_fab`` edge completes a WREAD taken in the first cycle after LOAD_BUSY
       fell, so READ_DONE rises with the old set in RDATA. From an idle datapath the toggle never
       reached that window (closest 4.9 ns over 862 readbacks).
   * - 4
     - ``u_mac.partial_carry_q[25]`` stuck at 0
     - Caught by the saturation run: 16 lines of full-range samples against pairs of full-scale
       weights, where the gate drops 2^31 from the Q sum
   * - 4
     - ``u_regfile.data_address[0]`` stuck at 1 in the write decode of INTERVAL[29]
     - Caught by the ahb run: every writable register written in address order and in reverse,
       with a full readback after each pass
   * - 4
     - the ``line_queued`` term of ``u_writer.hold`` stuck at 0
     - Caught by the intervals run: a complete pulse, a pulse of one beat and the next start at
       once, which must wait for the first pulse's lines
   * - 4
     - ``u_mask.store`` inverted
     - Open. It changes only the interval of the pulse being written, until two cycles after the
       store, and no line reads that slot then.
   * - 5
     - ``u_weights.request_seen`` never reset
     - Open. Its input is cleared one edge before its own reset copy, both release on the same
       edge, and in scan mode only the holding registers load, which are loaded again before use.
   * - 5
     - ``u_regfile.data_address[2]`` stuck at 1 in the read of WDATA2
     - Open. ``hrdata`` shows WDATA2 during the ERROR response to a read of the unmapped 0x028,
       and the interface defines no read data for an ERROR response.
   * - 5
     - ``bin_count == LAST_BIN`` stuck at 1 in ``u_writer.pulse_complete``
     - Open. No line is queued before the last bin, and the queued fields are copied before the
       extra strobes come.
   * - 5
     - ``run && pulse_complete`` stuck at 1 as the load of ``u_sequencer.queued_fields1``
     - Open. The fields are copied no later than the cycle after the next pulse starts, when they
       still hold the queued pulse's fields.

The open reasons are arguments from reading the RTL and the runs, not proofs. Sign-off's prover
proves none of them.

.. list-table:: Draws before and after the new cases
   :header-rows: 1
   :widths: 10 30 30 30

   * - Seed
     - R35 (all, control)
     - R36 (all, control)
     - Left
   * - 3
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - the gated clock inverted at ``A_CLK`` (a timing change)
   * - 4
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - ``store`` inverted
   * - 5
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - the four of seed 5 above and ``hsel & hready`` in ``u_regfile.transfer``

Each new case was seen to fail on its mutant. The default draw of the derivative with the new cases
gives 12 of 12 runs, 99.70% of lines and 99.63% of branches, and 28 of 30 and 19 of 20 mutants,
with the three survivors of every level. The twelve runs take 925,803 cycles, 30,324 more than in
R35, and 14.4 s of simulation. ``make bench-compare-test`` still finds the bench without defines
equal to release 1.4's and the CLIPPED bench equal to the patched one, and
``signoff run signoff/freeport_azr_metal_eco.toml --only lock,design,bench`` passes 12 of 12.
