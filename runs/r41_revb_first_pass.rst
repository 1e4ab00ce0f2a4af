Revision B, first pass at both levels (R41)
===========================================

R41 made revision B, round half to even and STATUS REVISION, at ``freeport_azr_revb`` and
``freeport_azr_revb_fast`` by the all-layer ECO of the final layouts of ``freeport_azr_metal_eco``
and ``freeport_azr_metal_fast`` (Freeport-AZR specification, section Revision B), and ran sign-off
once on each level. It ran with the RTL and scripts of commits c4cc5fb to 84391cf in the build folder of the working
checkout, at four threads for each stage and eight for each sign-off run. The metal levels' final
layouts in that folder were release 1.5's: both passed the start check against the committed
final-layout digests, every instance and every net's wires equal.

::

    PASS: build/freeport_azr_metal_eco/6_final.odb equals the final-layout digest
        eco/revb/final_freeport_azr_metal_eco.digest: 138024 instances, 347 rows, 45395 nets in
        256 groups, 2 special nets
    PASS: build/freeport_azr_metal_fast/6_final.odb equals the final-layout digest
        eco/revb/final_freeport_azr_metal_fast.digest: 137987 instances, 347 rows, 45563 nets in
        256 groups, 2 special nets

The edit
--------

``eco/revb_edit.tcl`` builds the patch as the specification maps it, finds every net by the name of
its RTL register and places each new cell in the fill nearest to the mean place of the cells on its
nets. Each level took one minute.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``freeport_azr_revb``
     - ``freeport_azr_revb_fast``
   * - Cells added (each channel: 20 for bits 1 and 0, 38 for the tie test, 2 registers, 2 ties,
       1 round gate)
     - 128, with a copy of the STATUS select's driver
     - 127
   * - Fill taken out, put back
     - 216, 184
     - 213, 183
   * - Start cells moved, resized or removed
     - 0
     - 0
   * - STATUS select
     - ``_32358_``, already at eight loads, so a copy of its driver ``_59920_`` (``sg13g2_nor2_1``)
       on the same inputs drives the join
     - ``net15109``, seven loads, used directly
   * - ``hrdata[8]`` join
     - ``_62175_/B`` (``sg13g2_nand3_1``), the input with the most slack (+1.735 ns at placement)
     - ``_61728_/C``, +2.073 ns
   * - Clock leaves of the new registers (loads before)
     - two S5 leaves of ``u_mac.clk_s5`` (7), two S6 leaves of ``u_mac.clk_s6`` (6)
     - S5 leaves of ``u_mac.clk_s5`` and ``clock_gated_31`` (7), S6 leaves of ``u_mac.clk_s6``
       (6 and 7)
   * - Chains
     - chain 5 from 605 to 609 flops, each new register after its nearest S5 or S6 neighbour
       (21 to 98 um)
     - chain 5 from 605 to 609 flops (37 to 143 um)
   * - Nets to route
     - 215
     - 212

First routing: the held wires over the new cells
------------------------------------------------

In the first routing, the changed nets were routed in the scratch session with every other net
held as special wiring, as in the metal-only procedure. The router stopped at Metal2 shorts from its
fourth iteration on and did not converge::

    [INFO DRT-0199]   Number of violations = 86.
    Viol/Layer      Metal2
    Metal Spacing        5
    Short               81

The new cells stand where there was fill, and the held nets' Metal1 and Metal2 wires run over them,
so their pins had no access. The procedure lets a held net go only after a whole round of 64
iterations names it in the markers. The run was stopped after nine iterations, at about 30 seconds
each. Fix: ``eco/revb_route.tcl`` now lets go, from the first round on, every net with a Metal1 or
Metal2 wire over a new cell (148 and 149 nets). The router may then move those nets, and the ones
that it leaves as they were keep their start wires.

With that, each level routed clean in one round of the scratch session, about three minutes::

    special-net routing, round 1: 45149 nets held, 0 DRC markers, 0 antenna violations on the
        changed nets, 0 changed nets unrouted, 2.7 min in the scratch session
    nets whose wires changed: 257 (215 changed by the fix, 42 others)
    router: 0 DRC markers, 0 antenna violations at routing; final layout: 0 antenna violations,
        all nets routed, 0 nets without wires

The speed grade's level changed 260 nets (212 and 48). No antenna diode was needed at either
level, so the step that adds a new diode in the fill did not run here (it was run on a scratch
copy in R43).

Sign-off
--------

``signoff run`` of each level on its finished layout:

::

    SIGNOFF FAIL freeport_azr_revb (not signed off): 28 passed; failed: gatesim, frozen, record
    SIGNOFF FAIL freeport_azr_revb_fast (not signed off): 29 passed; failed: frozen, record

``frozen`` failed on the clock tree at both levels, as the plan expects, with no other change to the
start::

    fail clock_tree: 4 changes: u_mac.low_bits_zero_i$_DFF_P_ (added),
        u_mac.low_bits_zero_q$_DFF_P_ (added), u_mac.tie_i$_DFF_P_ (added), u_mac.tie_q$_DFF_P_ (added)

The four registers are now listed in ``[frozen]`` with their reason, and ``signoff run --only
frozen,goals`` on the same layout passed 8 of 8 frozen items with the note "clock_tree:
frozen.except allows 4 changes". The placement item passed: the fill that the new cells took is not
counted as a start cell. ``record`` fails until a run with ``--record`` writes the levels' rows.

``gatesim`` failed at ``freeport_azr_revb`` on one run of the synthesized netlist::

    fail synth/test=seqlen,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL watchdog: no
        verdict after 81795 clk_dsp cycles (seqlen, cycle 81796, 696088000)

The bench that the run compiled from the working tree was an intermediate state of the revision B
cases, whose longer seqlen run still had the old watchdog. With the bench of the next commit,
``signoff run signoff/freeport_azr_revb.toml --only lock,design,bench,gatesim`` passed 24 of 24
items on the same netlists (synthesis and final layout), and the bench, coverage and mutants passed
at all four define sets (verification document, section Testbench runs).

Every other check passed at both levels, among them ``equiv`` against the synthesis of the RTL with
both defines and ``rtl`` against that RTL (6 of 6 items each), ``electrical`` (no net over the
fanout limit of eight), ``drc``, ``lvs``, ``antenna``, the change goals and the metal levels'
power, area and hold goals.

.. list-table:: Revision B against its metal level (sign-off of R41 and of the release run R40;
   path slacks from sign-off's timing tables at the slow corner)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``freeport_azr_revb``
     - ``freeport_azr_metal_eco``
     - ``freeport_azr_revb_fast``
     - ``freeport_azr_metal_fast``
   * - Cells added, removed, resized, moved
     - 128, 0, 0, 0
     - 
     - 127, 0, 0, 0
     - 
   * - Nets rerouted, against the start
     - 257
     - 
     - 260
     - 
   * - Setup, func / shift
     - +0.104 / +2.319 ns
     - +0.104 / +2.319 ns
     - +0.150 / +1.646 ns
     - +0.150 / +1.645 ns
   * - Hold, fast corner, func / shift
     - +0.060 / +0.060 ns
     - +0.060 / +0.060 ns
     - +0.047 / +0.047 ns
     - +0.047 / +0.047 ns
   * - ``hrdata[8]``
     - +0.584 ns
     - +0.625 ns
     - +1.276 ns
     - +1.570 ns
   * - ``hrdata[0]``
     - +0.104 ns
     - +0.104 ns
     - +0.641 ns
     - +0.642 ns
   * - S6 to the output buffer
     - +3.241 ns
     - +3.249 ns
     - +2.730 ns
     - +3.209 ns
   * - Into the new registers (worst)
     - +4.928 ns
     - 
     - +3.854 ns
     - 
   * - ``clk_dsp`` insertion, slow / typical / fast
     - 2.586 / 1.707 / 1.187 ns
     - 2.586 / 1.707 / 1.187 ns
     - 2.506 / 1.650 / 1.160 ns
     - 2.506 / 1.649 / 1.160 ns
   * - ``clk_dsp`` skew, slow / typical / fast
     - 0.500 / 0.373 / 0.276 ns
     - 0.500 / 0.373 / 0.276 ns
     - 0.484 / 0.354 / 0.271 ns
     - 0.484 / 0.354 / 0.270 ns
   * - Register clock-pin slew at typical
     - 107.2 ps
     - 104.6 ps
     - 126.2 ps
     - 126.2 ps
   * - Scan chains
     - 459, 605, 606, 605, 605, 609, 865, 866
     - chain 5 of 605
     - 459, 605, 606, 605, 605, 609, 865, 866
     - chain 5 of 605
   * - Workload power (goal)
     - 47.14 mW (48.2)
     - 47.05 mW
     - 52.08 mW (55.4)
     - 51.98 mW
   * - Cell area (goal 758,149 um2)
     - 737,022 um2
     - 735,220 um2
     - 740,068 um2
     - 738,274 um2
   * - Static IR drop
     - 0.12%
     - 0.12%
     - 0.10%
     - 0.10%
   * - Hold buffers
     - 393 (0.48%)
     - 393
     - 459 (0.56%)
     - 459

Insertion and skew are the project's clock report over every ``clk_dsp`` sink, SRAM clock pins
included, and the scan chain lengths are those of the scan flush, which shifted every chain through
``scan_chains.txt`` (5,220 scan flops, 930 shifts) and failed, as it should, on the netlist with two
scan inputs exchanged. The spare report passed at both levels with the metal fix's used cells, so no
spare cell was taken.

At the speed grade's level the S6 to output path lost 0.48 ns and ``hrdata[8]`` 0.29 ns, against
0.01 and 0.04 ns at the other level. Neither path runs through a new cell: the worst S6 path starts
at ``u_mac.sum_q[15]``, and the router moved some of the 48 nets that it was let take near the new
cells. Both keep more than a nanosecond above the level's worst path.

.. figure:: pictures/r41_revb_change.png

   ``freeport_azr_revb``, the multiply-accumulate array: 126 of the 128 new cells in green, the
   nets on their pins in pink, macros outlined. The read join and the copy of the STATUS select stand in the north band (whole die in
   ``pictures/r41_revb_die.png``).

.. figure:: pictures/r41_revb_fast_change.png

   ``freeport_azr_revb_fast``, the array: 126 of the 127 new cells in green, with their
   nets in pink.

Not run in R41: the record of the figures (``--record``), the release bars, and the make of both
levels from a clean checkout.
