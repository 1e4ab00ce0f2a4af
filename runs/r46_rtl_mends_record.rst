Three RTL mends, eight levels laid out again (R46)
==================================================

R46 lays out every level again after three defects were mended in RTL that every level carries,
and judges each level with ``signoff`` in record mode. It ran in one build folder, started empty on
a new machine, from commit 0712e1e (the RTL and the release 1.7 netlist digest) to commit a467afd
(two script fixes met on the way, below). Each level was built by its own procedure: the frozen
level, the speed grade and the wide derivative from synthesis, the ECO level by the kit-update ECO
of the new frozen layout, both metal levels by the CLIPPED fix on the new ECO level and speed
grade, and both revision B levels by the all-layer ECO of the new metal levels.

The defects
-----------

``weight_store``: a request written after a fabric reset was taken in the issue cycle of a
readback that the reset had orphaned. The take cleared ``orphan`` at once, so that readback's
``readback_s2`` two cycles later toggled the acknowledge and loaded RDATA with the old set. The
take now also waits for ``!load_issue``. The bench's new loadreset case, on the RTL of commit
dc785af::

    WREAD of set 155 behind an orphaned readback of set 60, az_ready low for 8 cycles: RDATA
    holds 18992 20070 18353 -25736 21314 -11024 (set 60), expected 20642 -24866 31613 -14634
    -12030 -14363

Of the stalls from 6 to 13 and 30 to 39 cycles, swept with two seeds at each ``clk_dsp`` period,
only 8 and 9 cycles showed it at 8.51 ns, and at 7.69 ns also one stall of 37 cycles, which left
LOAD_BUSY set. At 1,024 bins the 7.69 ns run failed first at its stall of 7 cycles
(``readback of set 155 still busy after 400 reads``).

``line_sequencer``: WEIGHTS_VALID was part of ``lines_start``, sampled when a pulse completed,
and ``line_load`` later started the queued pulse's lines without looking at it. It is now judged
when a queued pulse is taken, and a pulse taken while it is 0 is dropped with no line. On the RTL of
dc785af the start run's first case gave ``output line that the model does not expect`` (four
lines where two were due), and the second case alone ``2 lines still expected after 4000
cycles``.

``ahb_regfile``: WEIGHTS_VALID was held at 0 in every ``clk_fab`` cycle in which the fabric saw
the datapath in reset, so a CTRL write in that time got OKAY and was lost. A register of the
reset's previous state now clears it once, at the first such edge. On dc785af the resets run
gave ``CTRL = 3 written in a datapath reset of 1852 ns, read in the reset: 0x000 reads
0x00000001, expected 0x00000003``.

Each case passes on the mended RTL at all four define sets. The cases lengthened three runs:

.. list-table:: Cycles of the changed runs, release 1.6's bench and release 1.7's
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - No define
     - 1,024 bins
     - Revision B
   * - ``+test=resets +seed=1``
     - 34,536, 48,135
     - 95,911, 122,692
     - 129,498, 143,041
   * - ``+test=loadreset +seed=1``
     - 50,252, 132,690
     - 50,252, 213,591
     - 50,252, 132,690
   * - ``+test=loadreset +seed=2`` (7.69 ns in release 1.7)
     - 58,228, 140,682
     - 58,228, 221,578
     - 58,228, 140,682
   * - ``+test=start +seed=1``
     - 27,004, 45,437
     - 92,704, 128,280
     - 27,004, 45,437

Coverage of the bench without defines: 99.70% of lines, 99.63% of branches; mutants 28 of 30 and
19 of 20, the three survivors those already explained in the verification document. No mutant of
that draw lies on a changed line. Two lie in the changed expressions (``lines_start`` and
``take``), and both are caught.

Digests
-------

The synthesized netlists of every level changed, so the checks that held them to release 1.4's
and 1.5's digests now hold them to release 1.7's (``flow/release_1_7.netlists``), written from this
build's synthesis. The metal stages' start check needs a digest of its base, and the revision B
stages' of the metal level's final layout. Each was written from this build as soon as its layout
was final, committed, and the next stage then started from a layout that passed it::

    wrote eco/clip/base_freeport_azr_fast.digest: 137783 instances, 52 masters, 347 rows
    wrote eco/clip/base_freeport_azr_eco.digest: 138223 instances, 52 masters, 347 rows
    wrote eco/revb/final_freeport_azr_metal_eco.digest: 138223 instances, 347 rows, 45453 nets
    wrote eco/revb/final_freeport_azr_metal_fast.digest: 137783 instances, 347 rows, 45375 nets

The metal levels' cell-area goals, which hold them to their base's area, follow the new ECO level
(736,891.3 um2) and speed grade (739,088.6 um2).

What stopped on the way
-----------------------

Wide derivative, clock tree. The first layout missed both clock limits in the derivative's own
check::

    insertion 3.045 ns at u_mac.partial_carry_i[120]$_DFF_P_/CLK, mean 2.470 ns (limit 3.000 ns)
    skew      0.775 ns from u_mask.low[0][8]$_DFFE_PP_/CLK (limit 0.600 ns)
    FAIL: insertion delay over the limit at slow

Only two sinks lay above 2.80 ns. The tree step had judged ``u_mac.partial_carry_i[119]`` and
``[120]``, about 170 um south of their leaf, as far registers and moved them to a buffer of their
own. The net above
that leaf drove its eight leaves, so the buffer hung from the leaf itself, one level deeper than its
siblings, on a 0.20 pF leaf net. At the tree step they read within the limits (2.857 ns, skew 0.438
ns); routed, they came 0.25 ns after the next sink. A first change hung such a buffer from the
nearest net higher up with room, which here was the output of the clock gate: the long wire then
loaded the ``sg13g2_slgcp_1`` and the tree step itself stopped at 3.048 ns insertion and 0.630 ns
skew. The kept change puts such a group on the sibling leaf of the same net above that lies nearest
to it with room, judged at the middle of that leaf's registers::

    far registers: 2 of clknet_3_6__leaf_clock_gated_62 moved to the sibling leaf
        clknet_3_0__leaf_clock_gated_62, since the net above is full
    clk_dsp  slow  sinks  3533  insertion 2.845 ns  earliest 2.419 ns  mean 2.596 ns  skew 0.427 ns

Metal speed grade, CLIPPED fix. The fix finds the STATUS select as the one net that the gates of
PULSE_ERROR and FRAME_ERROR share in their AND terms. The speed grade's repair had given the select
a buffered copy, so the two gates read ``_32338_`` and ``net15051``::

    ERROR: the gates of u_crossings.u_sync_pulse_error.q and u_crossings.u_sync_frame_error.q
        share 0 nets in their AND terms, not one

Where no net is shared, the partners are now compared ahead of their buffers and the copy with the
fewest loads is taken (``_32338_``, 3 loads). The metal ECO level still finds one shared net.

130 MHz revision B, chain check. Both tie registers found ``u_mac.sum_q[11]`` as their nearest S6
neighbour, and the second was stitched between it and the first, a sound chain, but the check
expected the stitching order::

    ERROR: chain 5 of the edited layout does not hold the new registers after their neighbours

The check now expects a register stitched after the same neighbour as an earlier one ahead of it.
The 117.5 MHz level, whose four registers follow four different neighbours, was edited again with
the changed script and gave the same chains.

Results
-------

Each level's sign-off ran in record mode with the kit's extra DRC rules (862 rules), one level at a
time, and wrote its rows into ``runs/signoff.csv``::

    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_metal_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL freeport_azr_revb (not signed off): 29 passed; failed: clocks; not applicable: ...
    SIGNOFF FAIL freeport_azr_revb_fast (not signed off): 29 passed; failed: clocks; not applicable: ...

Every own script and failure test of the eight levels passed, among them the netlist digests, the
start checks against the new digests, the four-state reset simulations, the scan flushes, the load
margin (89.9%, 86.5%, 87.3%, 86.5%, 87.3%, 86.4%, 86.5% and 87.3% in the order above) and the spare
reports.

Both revision B levels fail on the clock-pin slew at the typical corner::

    fail slew/func/typ_1p20V_25C: 164.99 ps (at most 150), u_mac.tie_q$_DFF_P_/CLK; 8 of 5221 pins over
    fail slew/func/typ_1p20V_25C: 162.44 ps (at most 150), u_mac.tie_q$_DFF_P_/CLK; 8 of 5221 pins over

The edit hung both tie registers on ``clknet_2_0__leaf_u_mac.clk_s6``, an ``sg13g2_buf_2`` leaf that
drives six S6 registers. ``u_mac.tie_i`` stands about 50 um from the leaf, but ``u_mac.tie_q``,
placed beside the cells of its own tie test, stands about 270 um (117.5 MHz) and 200 um (130 MHz)
from it, and the long wire slows all eight pins of the leaf. The edit takes the nearest leaf of the
stage with room and has no limit on the distance to it. Both items stand in ``signoff/pending``.
The next run of the edit needs a leaf within reach of each new register, or the listed new leaf
buffer that the plan allows where there is none.

.. list-table:: Sign-off figures, release 1.6 (R44) and R46
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level
     - Setup, func (ns)
     - Hold, fast (ns)
     - Cell area (um2)
     - Power (mW)
   * - ``freeport_azr``
     - +0.438, +0.508
     - +0.038, +0.055
     - 719,642, 720,455
     - 45.76, 46.50
   * - ``freeport_azr_eco``
     - +0.117, +0.459
     - +0.060, +0.080
     - 735,220, 736,891
     - 46.88, 47.62
   * - ``freeport_azr_fast``
     - +0.149, +0.142
     - +0.048, +0.066
     - 738,274, 739,089
     - 51.77, 52.46
   * - ``freeport_azr_metal_eco``
     - +0.104, +0.459
     - +0.060, +0.080
     - 735,220, 736,891
     - 47.05, 47.80
   * - ``freeport_azr_metal_fast``
     - +0.150, +0.142
     - +0.047, +0.066
     - 738,274, 739,089
     - 51.98, 52.66
   * - ``freeport_azr_wide``
     - +0.206, +0.294
     - +0.073, +0.068
     - 744,033, 742,126
     - 54.25, 54.06
   * - ``freeport_azr_revb``
     - +0.104, +0.454
     - +0.060, +0.080
     - 737,022, 738,686
     - 47.14, 47.89
   * - ``freeport_azr_revb_fast``
     - +0.150, +0.142
     - +0.047, +0.066
     - 740,068, 740,888
     - 52.08, 52.77

The ECO level's worst AHB read path is now ``hrdata[0]`` at +0.797 ns (+0.117 ns in release 1.6).
``clk_dsp`` insertion and skew at the slow corner: 2.467 and 0.490 ns at the frozen level, 2.532
and 0.511 ns at the ECO level, 2.532 and 0.472 ns at the speed grade, 2.772 and 0.533 ns at the
derivative. The metal fixes changed no cell and rerouted 69 and 67 nets, each with one spare diode.
Revision B added 127 cells at both levels and rerouted 262 nets.

Workload power rose by 0.69 to 0.74 mW at every 512-bin level. Sign-off's power check of the new
frozen layout with release 1.6's bench and model in place of the new ones read the same 46.496 mW,
so the rise is not the bench's activity. The parts of the power were not compared with release
1.6's, so its cause in the new layouts is not known. The derivative's power fell by 0.19 mW.

Not done
--------

- No run rebuilt all eight levels from a clean checkout of the head, and no release run was made.
- Both revision B levels are not signed off (above).
- The scratch metal fix (``make metal-fix``) and ``make bench-compare`` were not run.

.. image:: pictures/r46_spares.png
   :width: 600

The frozen level in R46, with the spare clusters in green.
