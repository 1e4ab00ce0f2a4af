Release 1.3
===========

Release 1.3 adds a spare field to the base layers of all three levels, so that a functional fix
after the masks are made can be done in Metal1 to Metal5 and their vias alone, and holds two
margins on the signed-off layouts: at least +0.010 ns of hold slack at every endpoint at the fast
corner, and every output's load at most 90% of its Liberty limit at the slow corner
(Freeport-AZR specification, sections Spare cells and Margins). The RTL, the testbench, the model
and the locked limits are those of release 1.2. The outline, the pins, their order, the
obstructions of the abstract and the TopMetal1 grid are release 1.2's at every level.

Runs
----

The field was tried through the repair stage at the frozen level and the speed grade first
(record "Spare field, first pass (R26)"), then the three levels were built to GDS and signed off
with their figures recorded (record "Spare field, record run (R27)"). R29 repeated that build from
the committed scripts, with the ECO's spare marks, and gave the same figures and a passing spare
report at every level (record "Spare field, record run from the committed scripts (R29)"). The
metal-only procedure was carried out on a scratch copy of the ECO level (records "Metal-only fix
(R28)" and "Metal-only fix, longer detours and a diode (R30)").

R31 is ``make -j 3 -k signoff RELEASE=--release`` from a new clone of commit 5de4a31, the release
commit. To 2a48ee4, the commit of R29, it adds the order of the frozen level's spare report after
the GDS, the settings and the timing refusal of the metal-only fix, which no level's build reads,
the cleared pending list and records. It rebuilt the three levels to GDS, ran every own script with
its failure test, and judged each level with the release bars, which add the record check against
``runs/signoff.csv`` and refuse any open item. It took 1 h 42 min::

    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 169 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 183 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_fast: 31 passed; not applicable: rebuilt, levels, faults

The load margin and the spare report after each level's run passed (89.4%, 89.7% and 87.5%; the
spare field as planned at every level). Every figure of the three sign-off reports of R31 (88 for
the frozen level, 93 for each of the others) equals R29's, apart from the simulation time of the
bench, and the final DEF of each level equals R29's line for line. Commits after 5de4a31 change
only run records, documents and the README.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures come from R24 (its frozen and ECO levels equal release 1.1's, R21) and, for
the shift mode, from its release run R25. Release 1.3's come from R29, whose sign-off figures equal
R27's and R31's. Power is sign-off's workload power at the typical corner on the extracted layout,
at 117.5 MHz for the frozen and ECO levels and at 130 MHz for the speed grade, and includes the
spare field.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Frozen 1.2
     - Frozen 1.3
     - ECO 1.2
     - ECO 1.3
     - Speed 1.2
     - Speed 1.3
   * - Setup, func, slow (ns)
     - +0.055
     - +0.438
     - +0.621
     - +0.117
     - +0.152
     - +0.149
   * - Setup, shift, slow (ns)
     - +2.325
     - +2.449
     - +2.151
     - +2.325
     - +1.568
     - +1.648
   * - Hold, fast (ns)
     - +0.045
     - +0.038
     - +0.001
     - +0.060
     - +0.058
     - +0.048
   * - Worst load, slow
     - 94.7%
     - 89.4%
     - 87.8%
     - 89.7%
     - 98.7%
     - 87.5%
   * - Power, workload (mW)
     - 46.55
     - 45.76
     - 47.73
     - 46.88
     - 51.50
     - 51.77
   * - of it clock tree
     - 11.00
     - 10.15
     - 11.43
     - 10.56
     - 11.55
     - 11.73
   * - registers
     - 14.84
     - 14.84
     - 14.93
     - 14.91
     - 16.31
     - 16.28
   * - macros
     - 14.52
     - 14.52
     - 14.52
     - 14.52
     - 15.89
     - 15.89
   * - logic
     - 6.19
     - 6.24
     - 6.85
     - 6.88
     - 7.75
     - 7.87
   * - Cell area (um2)
     - 701,322
     - 719,642
     - 717,354
     - 735,220
     - 717,653
     - 738,274
   * - Logic cells, sign-off's size check
     - 31,392
     - 31,392
     - 31,392
     - 31,392
     - 31,359
     - 31,359
   * - Placed cells
     - 44,619
     - 46,255
     - 44,869
     - 46,504
     - 44,797
     - 46,573
   * - Hold-buffer share of cell area
     - 0.29%
     - 0.47%
     - 0.37%
     - 0.48%
     - 0.31%
     - 0.56%
   * - Register clock-pin slew, typical (ps)
     - 100
     - 103
     - 105
     - 105
     - 121
     - 126
   * - Static IR drop, worst rail
     - 0.16%
     - 0.13%
     - 0.16%
     - 0.12%
     - 0.09%
     - 0.10%

The worst setup path of the frozen and ECO levels of release 1.3 is the output ``hrdata[0]`` from a
``clk_fab`` synchronizer (release 1.2's frozen level: ``hrdata[1]``), and the speed grade's is the
history read of bank 6. The worst loads of
release 1.2 are those of its sign-off reports (284.1, 263.5 and 296.1 fF of 300). The field's own
power is 0.024 to 0.026 mW. The frozen and ECO levels draw less than in release 1.2, mostly in
the clock tree; the speed grade draws 0.27 mW more, within its goal of 55.4 mW. Cell area grew by
the field's 16,614 um2 and by 1,252 to 4,007 um2 of other cells, and stays under every goal
(742,423, 758,149 and 758,149 um2).

.. list-table:: Clocks at the slow corner, own clock report (insertion / skew, ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Clock
     - Frozen 1.2
     - Frozen 1.3
     - ECO 1.2
     - ECO 1.3
     - Speed 1.2
     - Speed 1.3
   * - ``clk_dsp``
     - 2.452 / 0.451
     - 2.496 / 0.522
     - 2.516 / 0.463
     - 2.586 / 0.500
     - 2.450 / 0.429
     - 2.506 / 0.484
   * - ``clk_fab``
     - 1.683 / 0.411
     - 1.696 / 0.427
     - 1.872 / 0.555
     - 1.856 / 0.545
     - 1.850 / 0.542
     - 1.829 / 0.537

``clk_dsp`` at the typical and fast corners in release 1.3: 1.648 / 0.357 and 1.147 / 0.262 ns
(frozen), 1.707 / 0.373 and 1.187 / 0.276 ns (ECO), 1.649 / 0.354 and 1.160 / 0.270 ns (speed
grade), against the specification's 3.0 ns and 0.6 ns. At the slow corner the skew of ``clk_dsp``
is 0.04 to 0.07 ns larger than in release 1.2.

Margins
-------

Detailed routing lost both margins at every level (hold down by 0.03 to 0.06 ns, loads up to 98%
of their limit). The last routing stage now sizes up every driver over 90% of its limit and
buffers every hold endpoint under +0.03 ns on the extracted wires, and stops on an endpoint under
+0.010 ns or a load over 90%. The stage-by-stage figures are in the record of R27, which R29
repeated exactly.

.. list-table:: Margins on the signed-off layouts
   :header-rows: 1
   :widths: 28 24 24 24

   * - Margin
     - Frozen
     - ECO
     - Speed grade
   * - Hold, fast, both modes (at least +0.010 ns)
     - +0.038 ns (``scan_in[4]``)
     - +0.060 ns
     - +0.048 ns
   * - Worst load, slow (at most 90%)
     - 89.4% (``_54611_/Y``)
     - 89.7% (``g_bank[0].u_bank.read_data[19]``)
     - 87.5% (``g_bank[3].u_bank.sram_din[24]``)

Spare field
-----------

``scripts/spare_report.tcl`` after each sign-off run of R29, with the workload's activity:

.. list-table:: Spare report
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen
     - ECO
     - Speed grade
   * - Clusters, clock gates, cells
     - 59, 9, 1,434
     - 59, 9, 1,434
     - 59, 9, 1,434
   * - Share of placed cells
     - 3.10%
     - 3.08%
     - 3.08%
   * - Area, share of cell area
     - 16,614 um2, 2.31%
     - 16,614 um2, 2.26%
     - 16,614 um2, 2.25%
   * - Workload power of the field
     - 0.024 mW (0.05%)
     - 0.024 mW (0.05%)
     - 0.026 mW (0.05%)
   * - Farthest register outside the bank array
     - 166.1 um
     - 166.1 um
     - 170.8 um
   * - Verdict
     - PASS
     - PASS
     - PASS

The field has 38 clusters in the datapath, 10 in the north band, 6 in the west column and 5 in the
south band, at the same coordinates at every level. It is larger than the plan's about 50 clusters
and 2% of the cell area, because the 200 um reach across the narrow north band and at the channel
mouths needed that many nodes.

Footprint
---------

``make views-compare`` in R31's build against the views of release 1.2's release run (R25)::

    PASS: outline, pins and obstructions of build/views/freeport_azr/freeport_azr.lef equal those of .../r25/build/views/freeport_azr/freeport_azr.lef
    PASS: outline, pins and obstructions of build/views/freeport_azr_eco/freeport_azr.lef equal those of .../r25/build/views/freeport_azr_eco/freeport_azr.lef
    PASS: outline, pins and obstructions of build/views/freeport_azr_fast/freeport_azr.lef equal those of .../r25/build/views/freeport_azr/freeport_azr.lef

Each abstract has the 193 pins, 12 obstruction lines and the outline of 1,981.92 x 1,330.56 um.
The pin order files of the three levels equal release 1.2's byte for byte, and the TopMetal1 and
TopVia1 wiring of each level's final DEF (40 statements) equals that of R25's. Within the release,
sign-off's ``frozen`` check holds the ECO level and the speed grade to the frozen layout's pins, pin
order, outline and TopMetal1 grid.

Left open
---------

* The metal-only procedure has cured no antenna violation: none of its fixes broke the rule, and
  the one diode that it placed went on a net without a violation. The cure by a jump to a higher
  layer is not a step of ``eco/metal_fix.tcl``.
* The tightest figures: the frozen level's weight SRAM input ``A_DIN[13]`` at 0.591 of 0.595 ns
  slew, the loads at 89.4% and 89.7% against the 90% margin, the ECO level's ``hrdata[0]`` at
  +0.117 ns and the speed grade's history read at +0.149 ns.
* As in release 1.2: DRC density rules and the kit's extra rules, the inside of the SRAMs in DRC
  and LVS, glitch power, equivalence with ``scan_en`` at 1, and the three surviving mutants.

The pictures of the three final layouts of R31 with the clusters marked (``make spare-picture``)
are byte for byte those of R27: ``runs/pictures/r27_spares.png``, ``r27_eco_spares.png`` and
``r27_fast_spares.png``.
