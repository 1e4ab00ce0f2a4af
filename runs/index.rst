Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (setup) and the
fast corner (hold), with 5% derates and 0.26 ns of setup uncertainty. Before the clock tree the
clocks are ideal and the wires are estimated from placement. Area is the standard-cell area without
the SRAMs. A dash means the stage was not reached or the figure was not measured in that run.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 9 9 9 9 9 20

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 492,483
     - First synthesis (R1)
   * - R2
     - global placement
     - -0.374
     - -0.65
     - -
     - -
     - -
     - -
     - First placement (R2)
   * - R3
     - detailed placement
     - +0.112
     - 0
     - +0.087
     - 0 (trial)
     - -
     - 640,230
     - First placement (R2)
   * - R4
     - GDS, full sign-off
     - +0.153
     - 0
     - +0.035
     - 0
     - 0
     - 739,822
     - First full pass (R4)
   * - R5
     - global route (stopped)
     - +0.332
     - 0
     - -0.130
     - 0
     - -
     - 768,433
     - Second pass, stopped at global route (R5)
   * - R6
     - GDS, full sign-off
     - +0.246
     - 0
     - +0.078
     - 0
     - 0
     - 742,574
     - Clean full pass (R6)
   * - R7
     - GDS, full sign-off (pass)
     - +0.199
     - 0
     - +0.081
     - 0
     - 0
     - 742,599
     - Leaf buffers for registers on branch nets, first passing run (R7)
   * - R8
     - ECO to GDS, timing and layout sign-off
     - +0.364
     - 0
     - +0.095
     - 0
     - -
     - 757,675
     - First run of the kit-update ECO (R8)
   * - R9
     - GDS, sign-off timing and clocks (fail)
     - +0.226
     - 0
     - +0.066
     - 0
     - -
     - 740,667
     - Layout after the RTL change, two loads over the limit (R9)
   * - R10
     - detailed route (stopped)
     - -
     - -
     - -
     - 0
     - -
     - -
     - Clean make signoff stopped by one antenna net (R10)
   * - R11
     - GDS, full sign-off (fail, 1 load)
     - +0.388
     - 0
     - +0.063
     - 0
     - 0
     - 742,365
     - Clean make signoff: frozen level 2.4 fF over one load limit (R11)
   * - R12
     - GDS, scan flush (fail, name clash)
     - +0.389
     - 0
     - +0.064
     - 0
     - 0
     - 742,423
     - Load repair on the routed layout, stopped by a name clash (R12)
   * - R13
     - GDS, full sign-off (ECO pass, frozen pending row)
     - +0.389
     - 0
     - +0.062
     - 0
     - 0
     - 742,423
     - Clean make signoff: every check met, the frozen run failed on its pending row (R13)
   * - R14
     - GDS, full sign-off of both levels (pass)
     - +0.389
     - 0
     - +0.062
     - 0
     - 0
     - 742,423
     - Clean make signoff: both levels signed off (R14)
   * - R15
     - GDS, full sign-off with release bars (pass, one failure test void)
     - +0.389
     - 0
     - +0.062
     - 0
     - 0
     - 742,423
     - Release bars on a clean checkout: a failure test failed for the wrong reason (R15)
   * - R16
     - GDS, full sign-off with release bars (pass)
     - +0.389
     - 0
     - +0.062
     - 0
     - 0
     - 742,423
     - Release bars on a clean checkout: a failure test failed for the wrong reason (R15)
   * - R17
     - GDS, full sign-off with release bars of both levels (pass), release 1.0
     - +0.389
     - 0
     - +0.062
     - 0
     - 0
     - 742,423
     - Release 1.0 (R17)
   * - R18
     - clock tree stage, twelve trials
     - +0.046
     - 0
     - -0.025
     - -
     - -
     - 695,585
     - Clock tree trials: buffer sizes against skew (R18)
   * - R19
     - GDS, frozen level signed off (ECO stopped)
     - +0.126
     - 0
     - +0.073
     - 0
     - 0
     - 700,837
     - Clock tree sized to load, first full pass (R19)
   * - R20
     - routing, stopped at the load repair
     - +0.059
     - 0
     - +0.047
     - 0
     - 0
     - 701,320
     - Load repair left one buffer over its limit (R20)
   * - R21
     - GDS, full sign-off of both levels with the power and area goals (pass), figures recorded
     - +0.055
     - 0
     - +0.045
     - 0
     - 0
     - 701,322
     - Release 1.1
   * - R22
     - GDS, full sign-off of both levels with release bars (pass), release 1.1
     - +0.055
     - 0
     - +0.045
     - 0
     - 0
     - 701,322
     - Release 1.1
   * - R23
     - GDS, speed grade at 7.69 ns, sign-off of that level (29 checks passed, record row missing)
     - +0.152
     - 0
     - +0.058
     - 0
     - 0
     - 717,653
     - Speed grade, first pass (R23)
   * - R24
     - GDS, full sign-off of the three levels (pass), figures recorded, release 1.2; the speed grade's figures
     - +0.152
     - 0
     - +0.058
     - 0
     - 0
     - 717,653
     - Release 1.2
   * - R25
     - GDS, full sign-off of the three levels with release bars (pass), release 1.2; the speed grade's figures
     - +0.152
     - 0
     - +0.058
     - 0
     - 0
     - 717,653
     - Release 1.2
   * - R26
     - GDS of the frozen level and the speed grade with the spare field; frozen clock skew 0.638 ns (fail); speed grade signed off, not kept
     - +0.190
     - 0
     - +0.065
     - 0
     - 0
     - 737,376
     - Spare field, first pass (R26)
   * - R27
     - GDS and sign-off of the three levels with the spare field, figures recorded (pass at every level; ECO spare report fails)
     - +0.117
     - 0
     - +0.038
     - 0
     - 0
     - 735,220
     - Spare field, record run (R27)
   * - R28
     - Metal-only fix on a scratch copy of R27's ECO level; frozen, routing, antenna and equivalence checks pass
     - +0.118
     - 0
     - +0.060
     - 0
     - 0
     - 735,220
     - Metal-only fix (R28)
   * - R29
     - GDS and sign-off of the three levels from commit 2a48ee4, figures recorded (pass at every level, ECO spare report passes; figures equal R27's; frozen sign-off by hand after a make ordering fault)
     - +0.117
     - 0
     - +0.038
     - 0
     - 0
     - 735,220
     - Spare field, record run from the committed scripts (R29)
   * - R30
     - Metal-only fix again on R28's start: detours of 600, 1,000 and 1,400 um with no antenna violation (the last refused at -2.748 ns setup), and a cluster diode put on a changed net; frozen, routing, antenna and equivalence checks pass
     - +0.118
     - 0
     - +0.060
     - 0
     - 0
     - 735,220
     - Metal-only fix, longer detours and a diode (R30)
   * - R31
     - Clean release run of the three levels from commit 5de4a31 (release 1.3): SIGNOFF PASS at every level with the release bars, every own script and failure test passing; figures equal R29's
     - +0.117
     - 0
     - +0.038
     - 0
     - 0
     - 735,220
     - Release 1.3
   * - R32
     - CLIPPED by a metal-only fix on release 1.3's ECO level and speed grade (``freeport_azr_metal_eco``, ``freeport_azr_metal_fast``): first mapping refused on an antenna violation and a reset net at nine loads, then both levels signed off with SIGNOFF PASS and recorded; figures for the ECO level, the speed grade's +0.150 / +0.047 ns
     - +0.104
     - 0
     - +0.060
     - 0
     - 0
     - 735,220
     - CLIPPED by a metal-only fix at both metal levels (R32)
   * - R33
     - Clean release run of the five levels from commit 7e82120 (release 1.4): SIGNOFF PASS at every level with the release bars, every own script and failure test passing; figures and final DEFs equal R31's and R32's
     - +0.104
     - 0
     - +0.060
     - 0
     - 0
     - 735,220
     - Release 1.4
   * - R34
     - First synthesis and placement of the wide derivative ``freeport_azr_wide`` (``make ci-wide``): 31,390 logic cells, outline fixed at 2,310.72 x 1,549.80 um, placed with ideal clocks, history read the worst path on every bank
     - +0.289
     - 0
     - +0.089
     - -
     - -
     - 698,250
     - Wide derivative, first synthesis and placement (R34)
   * - R35
     - Bench and model with the defines, at the three design files: 12 of 12 runs, coverage 99.70% / 99.63%, mutants 28 of 30 and 19 of 20 at each; without defines and with CLIPPED the logs equal release 1.4's run by run
     - -
     - -
     - -
     - -
     - -
     - -
     - Bench and model with the defines (R35)
   * - R36
     - Survivors of the derivative's extra mutant draws: four caught by new cases at 1,024 bins, five open with a reason; default draw 28 of 30 and 19 of 20, coverage 99.70% / 99.63%
     - -
     - -
     - -
     - -
     - -
     - -
     - Survivors of the extra draws at 1,024 bins (R36)
   * - R37
     - First pass of the wide derivative to GDS and one sign-off run: trunk through the gap between banks 5 and 6, banks tapped behind their capture gates, every bank's read at +0.303 ns or more; SIGNOFF FAIL on four register clock pins at 158.8 ps of 150 at typical (and no record row)
     - +0.102
     - 0
     - +0.059
     - 0
     - 0
     - 743,149
     - Wide derivative, first pass to GDS (R37)
   * - R38
     - The base levels of release 1.4 rebuilt from a clean clone of 17fa838, with the defines in the RTL: synthesized netlists equal release 1.4's digest, and the final DEFs of ``freeport_azr``, ``freeport_azr_eco`` and ``freeport_azr_fast`` equal R33's line for line
     - -
     - -
     - -
     - -
     - -
     - -
     - Released levels rebuilt with the defines in the RTL (R38)
   * - R39
     - GDS and sign-off of all six levels from a clean clone of 0af9773, figures recorded: SIGNOFF PASS at every level and every own script and failure test passing. The derivative's new clock tree cures its clock-pin slew (89.6 ps at typical) and gives +0.206 ns; the released levels' final DEFs equal R33's. Worst figures over the six levels
     - +0.104
     - 0
     - +0.038
     - 0
     - 0
     - 744,033
     - Six levels, record run with the derivative's new clock tree (R39)
   * - R40
     - Clean release run of the six levels from commit dbafdbf (release 1.5): SIGNOFF PASS at every level with the release bars, every own script and failure test passing; final DEFs equal R39's, and the released levels' R33's; figures equal R39's. Worst figures over the six levels
     - +0.104
     - 0
     - +0.038
     - 0
     - 0
     - 744,033
     - Release 1.5
   * - R41
     - Revision B by an all-layer ECO of both metal levels' final layouts (start equal to release 1.5's digest): 128 and 127 cells added, none moved, resized or removed, 257 and 260 nets rerouted, routed clean with the nets over the new cells let go; first sign-off of ``freeport_azr_revb`` (28 passed; failed ``frozen`` on the four new clock sinks, since listed, ``record`` and one ``gatesim`` run) and ``freeport_azr_revb_fast`` (29 passed; failed ``frozen`` and ``record``). Worst figures over the two levels
     - +0.104
     - 0
     - +0.047
     - 0
     - 0
     - 740,068
     - Revision B, first pass at both levels (R41)
   * - R42
     - ``make -j 3 -k signoff RECORD=--record`` of the eight levels from a clean clone of 6b1824e, stopped after 1 h 35 min with the ECO chain waiting for a job slot behind queued sign-off runs; final DEFs of the six released levels equal R40's (the metal ECO level's built afterwards in the same clone); frozen level SIGNOFF PASS with R40's figures; both revision B levels rebuilt (DEFs equal R41's), every own check passing, and SIGNOFF PASS (30 passed each) with ``--record`` in runs of their own. Worst figures over the two revision B levels
     - +0.104
     - 0
     - +0.047
     - 0
     - 0
     - 740,068
     - Record run of eight levels, stopped, and revision B rebuilt and recorded (R42)
   * - R43
     - Scratch copy of ``freeport_azr_revb``'s edited layout routed with ``METAL_FIX_DIODE=1``: the first attempt stopped on a fill name that the edit step had given, the second put a new diode in the fill beside ``_62175_/B`` and routed clean in two rounds
     - +0.105
     - 0
     - +0.060
     - 0
     - 0
     - -
     - Revision B, the antenna cure by a new diode (R43)
   * - R44
     - ``make -j 8 -k signoff RECORD=--record`` of the eight levels from a new clone of aa3a98c (release 1.6): SIGNOFF PASS at every level, every own script and failure test passing, the kit's extra DRC rules run; every row written to ``runs/signoff.csv`` equal to the committed one; final DEFs equal R40's and, for revision B, R42's. Worst figures over the eight levels
     - +0.104
     - 0
     - +0.038
     - 0
     - 0
     - 744,033
     - Eight levels, record run (R44)
   * - R45
     - Release run of the eight levels from a new clone of aa3a98c (release 1.6), beside R44: SIGNOFF PASS at every level with the release bars, every own script and failure test passing; final DEFs equal R40's and, for revision B, R42's; figures equal theirs. Worst figures over the eight levels
     - +0.104
     - 0
     - +0.038
     - 0
     - 0
     - 744,033
     - Release 1.6
   * - R46
     - All eight levels laid out again after the three RTL mends (weight request behind an orphaned readback, WEIGHTS_VALID at a pulse's take, CTRL written in a datapath reset), in one build folder, with release 1.7's netlist, base-layer and final-layout digests written from it; sign-off in record mode: SIGNOFF PASS at six levels, both revision B levels FAIL on the clock-pin slew at typical (165.0 and 162.4 ps); the wide clock tree's far registers and the metal speed grade's STATUS select and revision B's chain check mended on the way. Worst figures over the eight levels
     - +0.142
     - 0
     - +0.055
     - 0
     - 0
     - 742,126
     - Three RTL mends, eight levels laid out again (R46)
   * - R47
     - Both revision B levels laid out again in R46's build folder with each new register's clock leaf chosen before its placement and the register placed among the leaf's pins; sign-off in record mode: SIGNOFF PASS at both, clock-pin slew at typical 108.57 and 104.29 ps. Worst figures over the two levels
     - +0.142
     - 0
     - +0.066
     - 0
     - 0
     - 740,883
     - Revision B, the new registers' clock leaves (R47)
   * - R48
     - Record run from a clean checkout of the head (``make -j 8 -k signoff RECORD=--record``): all eight levels rebuilt to GDS, final layouts equal to R46's and R47's byte for byte; SIGNOFF PASS at all eight levels (``lock`` not applicable in that clone), every own script and failure test passed. Worst figures over the eight levels
     - +0.142
     - 0
     - +0.055
     - 0
     - 0
     - 742,126
     - Eight levels from a clean checkout, record run (R48)
