Record run of eight levels, stopped, and revision B rebuilt and recorded (R42)
============================================================================

R42 was the first ``make -j 3 -k signoff RECORD=--record`` with both revision B levels in it, from a
new clone of commit 6b1824e with an empty HOME. It was stopped after 1 hour 35 minutes, and the
revision B levels were then built and signed off with ``--record`` in the same clone, at commit
cd64a7f, whose changes since 6b1824e touch no stage input (the revision B checks' recipe, the
four-state reset script and documents).

Why it was stopped
------------------

Each level's sign-off waits for the sign-off lock inside its make recipe, so it holds a job slot
while it waits. After 1 hour 35 minutes the frozen level was signed off, the speed grade's sign-off
held the lock (in the kit's extra DRC rules), and the other two slots held the sign-off runs of the
metal speed grade and the wide derivative, both waiting. The ECO level's final layout was done, but
nothing after it could start: the metal ECO level, revision B and their checks and views waited for
a slot, and with eight sign-off runs of about 20 to 30 minutes each, one at a time, the run would
have ended past the time that was left. Fix: ``make signoff`` is now run with ``-j 5``, so that two
slots stay free for the builds while sign-off runs wait (Makefile, README).

What R42 showed before it was stopped
-------------------------------------

The final DEFs of the five levels that it had finished equal R40's byte for byte (``cmp``):
``freeport_azr``, ``freeport_azr_eco``, ``freeport_azr_fast``, ``freeport_azr_metal_fast`` and
``freeport_azr_wide``. The metal speed grade was made by the CLIPPED fix with the scripts that now
share their name procedures with revision B (``eco/names.tcl``) and with the routing step that
takes a fix's list of cells, so these changes leave the metal fix as it was. The frozen level's
sign-off gave SIGNOFF PASS (29 passed, ``record`` writing its row), with every figure equal to
R40's but the bench's simulation time (3.799 s in R40, 3.956 s here).

Revision B, rebuilt from the clone and recorded
-----------------------------------------------

``make -j 3 revb-checks revb-checks-fast views-revb views-revb-fast`` then built the rest of the
chain in the clone:

- The metal ECO level by the CLIPPED fix (8.2 minutes): its final DEF equals R40's, and its final
  layout passed the start check against release 1.5's final-layout digest (138,024 instances, 347
  rows, 45,395 nets). So did the metal speed grade's.
- Both revision B levels by the edit and routing steps: their final DEFs equal R41's byte for byte,
  so the ECO repeats exactly from the same start.
- Every own check passed at both levels: the start check's failure test, floorplan and grid against
  the start, no banned cell, ``clk_dsp`` insertion and skew at every corner, the hold-buffer share,
  the TopMetal2 spacing, the spare report with the metal fix's used cells and its failure test, the
  scan flush through the chain list (459, 605, 606, 605, 605, 609, 865, 866 flops) and its failure
  test, and the four-state reset simulation with both defines of the RTL and of its synthesis.
- Both levels' views, with the abstract LEF's outline, pins and obstructions equal to their metal
  level's.

``signoff run signoff/NAME.toml -j 8 --record`` of each level, followed by the load margin on
sign-off's slow-corner extraction and the spare report with the workload's activity, as ``make
signoff`` runs them:

::

    SIGNOFF PASS freeport_azr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_revb_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    freeport_azr_revb       PASS: every output at most 90% of its limit, worst 89.7%
    freeport_azr_revb_fast  PASS: every output at most 90% of its limit, worst 87.5%
    spare power at typical, workload activity: 0.0850 of 46.876 mW (0.18%), 0.0920 of 51.794 mW

Each run wrote its level's 15 figures into ``runs/signoff.csv``. Every sign-off figure of both
levels (93 each) equals R41's but the bench's simulation time, so the R41 record's table stands for
R42 too: setup +0.104 and +0.150 ns, hold +0.060 and +0.047 ns, power 47.14 and 52.08 mW against
48.2 and 55.4 mW, cell area 737,022 and 740,068 um2. ``frozen`` passed 8 of 8 items with the four
listed clock sinks, ``gatesim`` 24 of 24 and ``drc`` 3 of 3 with the kit's extra rules (862 rules).

Both levels gave SIGNOFF PASS in sign-off runs of their own. That is not yet their sign-off, which
needs one ``make signoff`` of all eight levels from a clean checkout with every own script passing,
and the release bars are still to be judged.

Not run in R42: the sign-off of the ECO level, the speed grade, both metal levels and the wide
derivative (their layouts were built, and the frozen level's run passed), the release bars, and
one ``make signoff`` of all eight levels from a clean checkout, which the release needs.
