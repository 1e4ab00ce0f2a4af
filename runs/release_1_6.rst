Release 1.6
===========

Release 1.6 adds revision B of the eight-slice chip's slice in both of its speeds,
``freeport_azr_revb`` at 117.5 MHz and ``freeport_azr_revb_fast`` at 130 MHz, for the chip's
second mask set after the kit update (Freeport-AZR specification, section Revision B). Each is the
metal level's function with round half to even at the output and REVISION in STATUS bits 11 to 8,
made by an all-layer ECO of its metal level's final layout. Every cell of the metal level keeps its
place, and the hand-off cell is still ``freeport_azr`` with the metal level's pins, outline, grid
and abstract LEF. The six levels of release 1.5 are unchanged.

Runs
----

R44 and R45 were started side by side at 00:00 UTC from two new clones of commit aa3a98c, each
with an empty HOME. R44 is ``make -j 8 -k signoff RECORD=--record``, the record run (record "Eight
levels, record run"). R45 is ``make -j 8 -k signoff RELEASE=--release``, the release run, whose
bars add the record check against ``runs/signoff.csv`` and refuse any open item. The release commit
aa3a98c holds the rows that R45 was judged against: those of the six released levels from R39 and
those of both revision B levels from R42. R44 then wrote every row of the eight levels again with
the same values, so ``runs/signoff.csv`` did not change and the release commit holds the record of
one ``make signoff`` of all eight levels. R45 ran at a lower priority than R44 and shared the
machine with it, at a load average of 30 to 50 in the first two hours.

R45 rebuilt all eight levels from synthesis to GDS, ran every own script with its failure test,
wrote the views of every level and judged each level with the release bars. The make call exited 0
after 3 h 12 min::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_metal_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_revb_fast: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 17 of 17 items at every level. Every own script and failure test passed. Among
them are the netlist digests of the base levels, the CLIPPED-only and the wide netlists, the start
check of both revision B levels against release 1.5's final-layout digests with its failure test
on a moved cell, the four-state reset simulation with the revision B defines of the RTL and of its
synthesis, the scan flush through each revision B level's chain list with its failure test, the
load margin (89.4%, 89.7%, 87.5%, 89.7%, 87.5%, 86.8%, 89.7% and 87.5% in the order above) and the
spare reports with the metal fix's used cells::

    PASS: build/freeport_azr_metal_eco/6_final.odb equals the final-layout digest
        eco/revb/final_freeport_azr_metal_eco.digest: 138024 instances, 347 rows, 45395 nets in
        256 groups, 2 special nets
    SCAN PASS chains of 459 605 606 605 605 609 865 866 flops, 930 shifts, 5220 scan flops,
        lengths from build/freeport_azr_revb_fast/scan_chains.txt
    PASS: every output at most 90% of its limit, worst 89.7%

The final DEFs of the six released levels equal R40's byte for byte (``cmp``), and those of both
revision B levels equal R41's and R42's. Every figure of the eight sign-off reports (88 for the
frozen level and the derivative, 93 for each of the others) equals R40's, and for the revision B
levels R42's, apart from the bench's simulation time. The DRC of R45 ran 590 rules at each level,
with the note "the kit's extra rules were not run: this is a release of over 10,000 cells". R44's
ran 862, the extra rules included.

Revision B against its metal level
----------------------------------

Figures of the release run R45, equal to R41's and R42's, and for the metal levels to R40's. Path
slacks are read from sign-off's timing tables at the slow corner, insertion and skew from the
project's clock report over every ``clk_dsp`` sink with the SRAM clock pins, and the chain lengths
from the scan flush.

.. list-table:: Revision B against its metal level, R45
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``freeport_azr_revb``
     - ``freeport_azr_metal_eco``
     - ``freeport_azr_revb_fast``
     - ``freeport_azr_metal_fast``
   * - ``clk_dsp``
     - 8.51 ns
     - 8.51 ns
     - 7.69 ns
     - 7.69 ns
   * - Cells added, removed, resized, moved
     - 128, 0, 0, 0 (goal 100 to 130, 0, 0, 0)
     - 0, 0, 0, 0
     - 127, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted against the start (goal at most 300)
     - 257
     - 67
     - 260
     - 71
   * - Exceptions to ``[frozen]``
     - the four new registers as clock sinks
     - none
     - the four new registers as clock sinks
     - none
   * - Setup, slow corner, func / shift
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
   * - Into the new registers, worst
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
   * - Scan chains, flops
     - 459, 605, 606, 605, 605, 609, 865, 866
     - 459, 605, 606, 605, 605, 605, 865, 866
     - 459, 605, 606, 605, 605, 609, 865, 866
     - 459, 605, 606, 605, 605, 605, 865, 866
   * - Placed cells, logic cells, registers
     - 46,632, 31,387, 5,164
     - 46,504, 31,297, 5,160
     - 46,700, 31,387, 5,164
     - 46,573, 31,297, 5,160
   * - Workload power (goal)
     - 47.14 mW (48.2)
     - 47.05 mW (48.2)
     - 52.08 mW (55.4)
     - 51.98 mW (55.4)
   * - Cell area (goal 758,149 um2)
     - 737,022 um2
     - 735,220 um2
     - 740,068 um2
     - 738,274 um2
   * - Static IR drop, worst rail
     - 0.12% (1.46 mV)
     - 0.12% (1.46 mV)
     - 0.10% (1.20 mV)
     - 0.10% (1.20 mV)
   * - Hold buffers, share of cell area
     - 0.48%
     - 0.48%
     - 0.56%
     - 0.56%
   * - Worst load at the slow corner
     - 89.7%
     - 89.7%
     - 87.5%
     - 87.5%
   * - Wire length, vias
     - 2,803,686 um, 304,488
     - 2,797,050 um, 303,494
     - 2,795,100 um, 302,256
     - 2,785,772 um, 301,261
   * - DRC, LVS, antenna, routing
     - clean
     - clean
     - clean
     - clean
   * - Abstract LEF against the metal level
     - outline, pins and obstructions equal
     -
     - outline, pins and obstructions equal
     -

The ECO added 128 and 127 cells and moved, resized or removed none. Per channel it added 20 cells
that rebuild bits 1 and 0 of the S5 sum from the six S4 partial sums, 38 for the carry-free zero
test of bits 13 to 2 of the S6 sum, the S5 register ``low_bits_zero`` and the S6 register ``tie``
with a tie cell each, and the round gate on the data input of ``sat16``. The read join on
``hrdata[8]`` is one gate in front of the input of that cone's NAND with the most slack at
placement (+1.735 and +2.073 ns). At
``freeport_azr_revb`` the STATUS select already drove eight loads, so a copy of its driver on the
same inputs drives the join, which is the 128th cell.

The exceptions to the ``[frozen]`` table are the four new registers, each a new sink of the tree on
a leaf of its own stage's gate (S5 or S6) that had fewer than eight loads. No clock cell was added,
moved or resized. The fill under the new cells was taken out and put back round them (216 and 184
cells at ``freeport_azr_revb``, 213 and 183 at ``freeport_azr_revb_fast``). The four registers join
chain 5 after their nearest S5 or S6 neighbours, so that chain grows from 605 to 609 flops at both
levels and the others keep their lengths.

The rerouted nets are the 215 and 212 nets that the edit changed and 42 and 48 more that the router
was let move, because they had Metal1 or Metal2 wires over the new cells (run record "Revision B,
first pass at both levels"). At the 117.5 MHz level the slacks of the paths round the change moved
by a few picoseconds. At the 130 MHz level the S6 to output path lost 0.48 ns and ``hrdata[8]``
0.29 ns, through nets that the router moved near the new cells. Neither path runs through a new
cell, and both keep more than a nanosecond. The worst path of each level is that of its metal
level.

.. figure:: pictures/r41_revb_change.png

   ``freeport_azr_revb``, the multiply-accumulate array, drawn from R41's final layout, which R44's
   and R45's equal: 126 of the 128 new cells in green, the signal nets on their pins in pink, macro
   outlines in grey. The read join and the copy of the STATUS select stand in the north band (whole
   die in ``pictures/r41_revb_die.png``).

.. figure:: pictures/r41_revb_fast_change.png

   ``freeport_azr_revb_fast``, the array, drawn from R41's final layout: 126 of the 127 new cells
   in green, their nets in pink.

Released levels
---------------

The six levels of release 1.5 come out of release 1.6 unchanged. Without ``FREEPORT_AZR_REVB`` the
synthesized netlists of the three base levels pass release 1.4's committed digest, and those of
the RTL with CLIPPED alone and with the wide defines pass release 1.5's (``make
netlist-digest-check`` in R44 and R45). Their final DEFs equal R40's byte for byte in both runs,
and their sign-off figures equal R40's apart from the bench's simulation time, so the tables of
the release record "Release 1.5" stand for them.

Not checked
-----------

* DRC density rules at every level, and in R45 the kit's extra rules, which sign-off leaves out of
  a release of over 10,000 cells. They ran in R44 (862 rules, clean).
* The inside of the SRAM macros in DRC and LVS (the kit's black boxes), glitch power, and
  equivalence with ``scan_en`` at 1.
* The cure of an antenna violation by a new diode did not run in R44 or R45, since no changed net
  broke the antenna rule. It ran once on a scratch copy (run record "Revision B, the antenna cure by
  a new diode").

Open
----

* The readbacks behind a load taken before a fabric reset, the revision B case that catches
  ``u_weights.orphan`` stuck at 0 from an extra draw of mutants, came after the release commit
  (Freeport-AZR verification document, section Mutants of revision B). Release 1.6's bench does not
  hold it, and no sign-off run of a level has judged it yet. The bench, coverage and mutant checks,
  the gate-level runs and the draw of seed 9 at revision B passed with it outside ``make
  signoff``, and that draw caught the mutant.
* ``u_mask.fetched[5]`` inverted, a survivor of an extra draw, is argued equivalent and compared by
  simulation, without a finished proof.
* At the 130 MHz level the S6 to output path lost 0.48 ns and ``hrdata[8]`` 0.29 ns through nets
  that the router moved near the new cells, and both keep more than a nanosecond.
* The revision B bench repeats the held-pulse case of the derivative's bench, left as it is so that
  the comparison with release 1.5 keeps its runs.
* Unchanged from release 1.5: the derivative's spare field at 2.76% of its cell area, the repeated
  tail of its load stage, three surviving mutants at every level, the thin margins (``hrdata[0]``
  +0.104 ns at the metal ECO level and at ``freeport_azr_revb``, the frozen level's ``scan_in[4]``
  hold +0.038 ns, its ``A_DIN[13]`` slew, loads of 89.4% and 89.7%).
