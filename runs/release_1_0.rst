Release 1.0 (R17)
=================

Release 1.0 is commit 55e7b85. Run R17 is ``make -j 3 -k signoff RELEASE=--release`` from a new
clone of that commit with an empty ``build/``. It rebuilt both levels to GDS, ran every own script
with its failure test, and judged both levels with the release bars, which add the record check
against ``runs/signoff.csv`` and refuse any open item. It took 1 h 29 min::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 114 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both sign-off reports (88 for the frozen level, 93 for the ECO) equals that of R14,
apart from the simulation time of the bench, and so do the lines of the project's own scripts. The
figures of the release are therefore those below, which ``runs/signoff.csv`` holds from R14.
Commits after 55e7b85 change only run records and the README.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen, R17
     - ECO, R17
     - Limit
   * - Setup slack, slow corner, func / shift
     - +0.389 / +2.562 ns
     - +0.636 / +2.331 ns
     - >= 0
   * - Hold slack, fast corner, func / shift
     - +0.062 / +0.062 ns
     - +0.069 / +0.069 ns
     - >= 0
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.475 / 1.646 / 1.158 ns
     - 2.532 / 1.683 / 1.184 ns
     - 3.0 ns
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.500 / 0.353 / 0.253 ns
     - 0.513 / 0.362 / 0.262 ns
     - 0.6 ns
   * - ``clk_fab`` mean arrival, slow / typical / fast (sign-off)
     - 1.389 / 0.907 / 0.627 ns
     - 1.441 / 0.939 / 0.649 ns
     -
   * - Register clock-pin slew at typical (sign-off)
     - 76 ps
     - 86 ps
     - 150 ps
   * - Worst load at the slow corner (sign-off)
     - 260.6 fF
     - 273 fF
     - 300 fF
   * - Hold-buffer share of cell area (own script)
     - 0.30%
     - 0.35%
     - 8%
   * - Static IR drop, worst rail (260 feed points a net)
     - 0.16% (1.9 mV)
     - 0.21% (2.5 mV)
     - 2.5%
   * - Power, workload at 117.5 MHz
     - 55.6 mW
     - 56.7 mW
     -
   * - Logic cells, registers
     - 31,392, 5,157
     - 31,392, 5,157
     - about 31,000
   * - Cell area, utilization of the core
     - 742,423 um2, 59.3%
     - 758,149 um2, 59.9%
     -
   * - ECO: banned instances, changed cells beyond one-for-one swaps
     -
     - 0, 175 of 44,460 (0.39%)
     - 0, 8%
   * - Router, antenna and DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0
   * - Scan chains (own flush)
     - 459, 595, 595, 595, 596, 596, 860, 861
     - same netlist order
     -
   * - Coverage, lines / branches; mutants caught, all / control
     - 99.7% / 99.6%; 28 of 30 / 19 of 20
     - same RTL
     - 90%; 85% / 70%

The worst paths are those of R14, whose record also gives the clock path of the frozen level's
worst setup path. At the frozen level it is the half-cycle path from the pulse writer's write data
to bank 3's falling-edge input register, and at the ECO level an AHB read-data output. From
``scripts/path_excerpt.py`` on the R17 reports::

    freeport_azr, setup in func at slow_1p08V_125C
      0.3886  clk_dsp        u_writer.write_data[22]$_DFF_P_ -> g_bank[3].u_bank.sram_din[22]$_DFFE_NP_
      0.5863  clk_fab        u_regfile.data_address[1]$_DFF_PN0_ -> hrdata[1]
    freeport_azr, hold in func at fast_1p32V_m40C
      0.0619  clk_dsp        scan_in[1] -> u_taps.taps[153]$_SDFF_PP0_
      0.0755  clk_fab        hwdata[22] -> u_regfile.g_staging[1].staging_word[22]$_DFF_P_
    freeport_azr, setup in shift at slow_1p08V_125C
      2.5618  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[1][1]$_DFFE_PP_
    freeport_azr_eco, setup in func at slow_1p08V_125C
      0.6360  clk_fab        u_crossings.g_count[15].u_sync.q$_DFF_PN0_ -> hrdata[0]
      0.6695  clk_dsp        u_writer.write_data[21]$_DFF_P_ -> g_bank[3].u_bank.sram_din[21]$_DFFE_NP_
    freeport_azr_eco, hold in func at fast_1p32V_m40C
      0.0691  clk_fab        u_regfile.g_sched[26].schedule_lines[8]$_DFF_P_ -> u_regfile.g_staging[1].staging_word[1]$_DFF_P_
      0.0756  clk_dsp        rx_pulse[4] -> u_writer.skid_pulse[4]$_DFF_P_
    freeport_azr_eco, setup in shift at slow_1p08V_125C
      2.3309  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[1][1]$_DFFE_PP_

The final pictures of both levels are byte for byte those of R14. Frozen layout, then the ECO
layout:

.. image:: pictures/r14_final.png

.. image:: pictures/r14_eco_final.png

Each failure test failed for its intended reason, since every test that runs a script now
requires that script's expected FAIL line (R15): clock skew and insertion and hold share at both
levels, floorplan orientation, the ECO's banned cells, change limit, moved bank and missing strap,
scan flush, TopMetal2 spacing, the four-state check with an unreset datapath and with 1 ns resets,
the restricted kit's checks and the views check. The feed-point test requires the short list to
differ from the grid's.

Not checked, from the notes of the two runs:

- DRC density rules, and the kit's extra rules, which the release of a design of over 10,000
  cells does not run.
- The inside of the SRAM macros in DRC and LVS (the kit's black boxes).
- Glitch power, since the activity comes from a simulation without cell delays.
- Equivalence with ``scan_en`` at 1, and the ``scan_out`` ports. The scan shift itself is covered
  by the project's scan flush simulation.
- The router's checker skips some LEF58_ENCLOSURE rules of the LEF, and nets with a non-default
  rule were held to the LEF's spacing rather than to that rule's.
- The clock-domain crossing check is structural. Gray coding, pulse widths and data stability are
  left to the bench, and the shift mode was not searched.
- Three mutants that survive the bench (``sram_ren`` stuck at 1, ``bin_count`` never reset, and the
  threshold load condition), with the reasons given in the verification document.

Before R17, ``signoff run --release`` had passed on both levels on the builds of R13 (commit
2465950) and R14 (commit fd3a8a9), and as part of the clean runs R15 (8e4d2c7) and R16 (c710698).
R15 showed a failure test that had failed for the wrong reason, so none of those commits is the
release.
