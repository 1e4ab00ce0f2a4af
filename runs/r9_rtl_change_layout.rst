Layout after the RTL change, two loads over the limit (R9)
==========================================================

R9 is the first layout of the RTL without its redundant state (commit ddbf412, with the weight
acknowledge fix of 7b1216a), built in a clone of its own to check the flow before the clean
``make signoff``. It stopped twice and then failed one sign-off check.

The clock tree stage stopped at its own constraint check::

    Warning: There are 16 unclocked register/latch pins. u_output.g_entry[9].stored[0]$_DFF_P_/CLK
    Warning: There are 65 unconstrained endpoints. clock_gate_copy_13/GATE
    ERROR: check_setup reports 82 problems

The stage cuts a clock gate with more than 32 registers into groups and places a copy of the gate
at the middle of each further group. Two copies (of the gates of output-buffer entries 9 and 4)
landed on the same site. The tree builder took 1,460 of the 1,461 sinks of the centre net and left
the clock pin of ``clock_gate_copy_13`` unconnected, with its 16 registers. The stage now legalizes
the copies before the tree is built, and stops if the builder leaves any clock pin unconnected
(commit 98fd08b). The stage then passed, with 3,446 ``clk_dsp`` sinks, 2.332 ns insertion and
0.344 ns skew at the slow corner by its own report.

The run was restarted after the four-state simulation of the netlist found the acknowledge defect
(commit 7b1216a), and reached the GDS with setup +0.226 ns, hold +0.049 ns on the flow's
estimates, 0 router and antenna markers. Sign-off's timing groups (``--only timing,clocks``) then
passed slack (+0.226 ns setup, +0.066 ns hold), clocks (clock-pin slew 81 ps) and the rest, but not
``electrical``::

    capacitance/func/slow_1p08V_125C | 2 pins over; worst u_writer.write_address[0]$_SDFF_PP0_/Q 390.1 fF (at most 300),
        g_bank[7].u_bank.read_data[4]$_DFF_P_/Q 339 fF (at most 300)

At R7 the worst load was 295 fF on ``u_writer.write_address[1]``, so the margin had been thin. The
write address net read 0.33 pF on its global routes at the end of the global-route stage: antenna
repair had rerouted it after the last ``repair_design``. The read-capture net of bank 7 read 0.21 pF
there and 0.34 pF after extraction at the slow corner. The global-route stage now repairs slew and
load once more after antenna repair, and the load margin is 40% where it was 20% (commit 820616e).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R7 (1c5d24e)
     - R9 (7b1216a)
   * - Synthesized logic cells, registers
     - 31,415, 5,193
     - 31,392, 5,157
   * - Setup slack, slow corner (sign-off)
     - +0.199 ns
     - +0.226 ns
   * - Hold slack, fast corner (sign-off)
     - +0.081 ns
     - +0.066 ns
   * - Worst load at the slow corner (sign-off)
     - 295 fF
     - 390 fF (2 pins over 300)
   * - Clock-pin slew at typical (sign-off)
     - 72 ps
     - 81 ps

The first version of this record gave 31,200 logic cells for R9, which is the count of the
synthesis of ddbf412. The synthesis of 7b1216a gives 31,392, as R11 and R14 show.

Only the timing and clock groups of sign-off were run on this layout. The ECO was not run on it.
