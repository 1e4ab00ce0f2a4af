Revision B, the new registers' clock leaves (R47)
=================================================

In R46 both revision B levels failed one sign-off check, the clock-pin slew at the typical
corner::

    FAIL  clocks  slew/func/typ_1p20V_25C: 164.99 ps (at most 150), u_mac.tie_q$_DFF_P_/CLK;
        8 of 5221 pins over

The edit had placed ``u_mac.tie_q`` by its logic alone, at (1592, 403) um in ``freeport_azr_revb``,
and only then chose its clock leaf: the S6 leaf with room whose pins lay nearest. That was
``clknet_2_0__leaf_u_mac.clk_s6``, driven by an ``sg13g2_buf_2`` at (1746, 516) um among the S6
registers, about 270 um away (200 um at the speed grade), and ``u_mac.tie_i`` joined the same
leaf. The long branch slowed every pin of that leaf. The S6 registers stand at x of 1,690 to
1,915 um and y of 490 to 585 um, and the eight S6 leaves had room for 16 more loads.

Fix (commit 79e14c3): ``eco/revb_edit.tcl`` now chooses each new register's leaf before the
placement, the leaf of its own stage with room nearest to its logic, and a leaf that already has
a new register only when no other has room. The register is then placed among that leaf's pins,
and the rest of the new cells are placed round it. The tie flag's data wire grows instead, which
has more than 5 ns of setup slack. The standing build of R46 was laid out again from the metal
levels' final layouts (``make revb-eco revb-fast``)::

    u_mac.tie_i: clock leaf clknet_2_0__leaf_u_mac.clk_s6 (7 loads, driver 32 um away)
    u_mac.tie_q: clock leaf clknet_2_1__leaf_u_mac.clk_s6 (7 loads, driver 27 um away)
    u_mac.low_bits_zero_i: clock leaf clknet_2_0__leaf_clock_gated_29 (8 loads, driver 30 um away)
    u_mac.low_bits_zero_q: clock leaf clknet_2_1__leaf_u_mac.clk_s5 (8 loads, driver 101 um away)

At the speed grade the S6 registers stand 12 and 18 um from their leaf drivers, and the S5
registers 25 and 106 um. An S5 register 101 to 106 um from its driver sits at the middle of a
leaf whose own registers spread as far, and no S5 pin is near the slew limit.

Both levels were then signed off in record mode with the kit's extra DRC rules (862 rules)::

    PASS  clocks  slew/func/typ_1p20V_25C: 108.57 ps (at most 150); 0 of 5221 pins over
    SIGNOFF PASS freeport_azr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  clocks  slew/func/typ_1p20V_25C: 104.29 ps (at most 150); 0 of 5221 pins over
    SIGNOFF PASS freeport_azr_revb_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of both levels passed, with their failure tests: the start against release
1.7's final-layout digest, clocks, hold share, TopMetal2, the spare report, the scan flush
(chains of 459 606 605 605 606 608 866 866 flops) and the load margin. The two pending rows were
removed.

.. list-table:: Revision B levels, R46 and R47
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Figure
     - ``revb`` R46
     - ``revb`` R47
     - ``revb_fast`` R46
     - ``revb_fast`` R47
   * - Clock-pin slew at typical (ps)
     - 164.99
     - 108.57
     - 162.44
     - 104.29
   * - Setup, func (ns)
     - +0.454
     - +0.454
     - +0.142
     - +0.142
   * - Hold (ns)
     - +0.080
     - +0.080
     - +0.066
     - +0.066
   * - ``clk_dsp`` insertion / skew at slow (ns)
     - 2.532 / 0.510
     - 2.532 / 0.510
     - 2.532 / 0.472
     - 2.532 / 0.472
   * - Workload power (mW, goal)
     - 47.89 (48.2)
     - 47.89 (48.2)
     - 52.77 (55.4)
     - 52.77 (55.4)
   * - Cell area (um2)
     - 738,686
     - 738,686
     - 740,888
     - 740,883
   * - Cells added, moved, resized
     - 127, 0, 0
     - 127, 0, 0
     - 127, 0, 0
     - 127, 0, 0
   * - Nets rerouted
     - 262
     - 258
     - 262
     - 261
   * - Load margin (worst)
     - 86.5%
     - 86.5%
     - 87.3%
     - 87.3%

R47 rebuilt only the revision B levels, in the build folder of R46. The rebuild of every level
from a clean checkout is the record run of release 1.7.

.. figure:: pictures/r47_revb_change.png

   ``freeport_azr_revb`` in R47, the multiply-accumulate array: the new cells in green and the nets
   on their pins in pink.
