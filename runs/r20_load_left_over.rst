Load repair left one buffer over its limit (R20)
================================================

R20 was ``make -j 3 -k signoff RECORD=--record`` from a new clone of commit 6cda51f, the first
with trial T11 of R18 as the clock tree stage. The clock tree stage gave the figures of T11 (skew
0.355 ns, insertion 2.432 ns at the slow corner), and detailed routing ended clean. The frozen
level then stopped at its last routing stage, which repairs slew and load on the extracted layout::

    Pin                                     Limit      Cap    Slack
    place17013/X                            0.300    0.311   -0.011 (VIOLATED)

    ERROR: after load repair: 1 slew and load violations, 0 DRC markers, 0 antenna violations and no unrouted net

so neither the frozen layout nor the ECO was finished, and nothing was judged or recorded.

``place17013`` is an ``sg13g2_buf_1`` that the placement stage's repair put on a net of seven
``sg13g2_a21oi_1`` inputs, two of them beside it and five 350 to 450 um to the west. The router
took the net round a detour: 291 fF of its 311 fF are wire, where the half-perimeter of its pins
is 550 um, or about 100 fF. ``repair_design`` in the load stage reported the violation and left the
buffer as it was. In that session the resizer judges each net by its estimate from the incremental
global route, and the global route of this net is far shorter than its detailed route, so the
resizer saw no violation to repair on it.

Fix (commit 94dfe44): after ``repair_design``, the load stage reads the slew and load violations
on the extracted wires again and sizes the driver of each violating net up one step in its family
(here ``sg13g2_buf_1`` to ``sg13g2_buf_2``, whose limit is 0.6 pF). The changed cells are legalized
and their nets rerouted with the rest of the stage's changes. The ECO's load stage calls the same
procedure. On the routed database of R20 the step found the one violation and made the swap.

R21 repeated the whole build from a new clone of 94dfe44.
