Release 1.1
===========

Release 1.1 is a power and area recovery of release 1.0 (commit 55e7b85) with the same function,
floorplan, pins and grid. Its one design change is the clock tree stage, which sizes every tree
buffer below the trunk to its load (record "Clock tree trials: buffer sizes against skew (R18)"),
and its one flow change is a last step of the load repair after routing (record "Load repair left
one buffer over its limit (R20)").

Runs
----

R21 is ``make -j 3 -k signoff RECORD=--record`` from a new clone of commit 94dfe44. It built both
levels to GDS, ran every own script with its failure test, judged both levels and wrote their
figures into ``runs/signoff.csv``::

    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 116 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

R22 is ``make -j 3 -k signoff RELEASE=--release`` from a new clone of commit a2c3ed1, the release
commit, which adds the recorded figures and documents to 94dfe44. It rebuilt both levels to GDS,
ran every own script with its failure test, and judged both levels with the release bars, which
add the record check against ``runs/signoff.csv`` and refuse any open item. It took 1 h 28 min::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both sign-off reports of R22 (88 for the frozen level, 93 for the ECO) equals that
of R21, apart from the simulation time of the bench, and the final picture of the frozen layout is
byte for byte R21's. Commits after a2c3ed1 change only run records and the README.

Release 1.0's figures below come from run R17 and its build of commit 55e7b85, and release 1.1's
from R21. Power is that of sign-off's power check: the workload run of the testbench at 117.5 MHz,
the typical corner and the extracted layout. The clock insertion and skew come from
``scripts/clock_report.tcl`` on each final layout, and the tree buffers from
``scripts/clock_power.tcl``, which reads each level's own sign-off activity.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group (sign-off)
     - 1.0 frozen
     - 1.1 frozen
     - 1.0 ECO
     - 1.1 ECO
   * - Clock network
     - 19.86 mW
     - 11.00 mW
     - 20.28 mW
     - 11.43 mW
   * - Sequential
     - 14.92 mW
     - 14.84 mW
     - 15.02 mW
     - 14.93 mW
   * - Macros
     - 14.52 mW
     - 14.52 mW
     - 14.52 mW
     - 14.52 mW
   * - Combinational
     - 6.26 mW
     - 6.19 mW
     - 6.89 mW
     - 6.85 mW
   * - Total (goal)
     - 55.57 mW
     - 46.55 mW (47.2)
     - 56.71 mW
     - 47.73 mW (48.2)
   * - Cell area (goal)
     - 742,423 um2
     - 701,322 um2 (742,423)
     - 758,149 um2
     - 717,354 um2 (758,149)

Tree cells by master
--------------------

Count, area and power of the cells of the clock trees, from the clock pins to the sinks.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Master
     - 1.0 frozen
     - 1.1 frozen
     - 1.0 ECO
     - 1.1 ECO
   * - ``sg13g2_buf_16``
     - 1,456, 66,044 um2, 17.74 mW
     - 95, 4,309 um2, 1.54 mW
     - 1,456, 66,044 um2, 18.13 mW
     - 95, 4,309 um2, 1.63 mW
   * - ``sg13g2_buf_8``
     - 10, 236 um2, 0.08 mW
     - 678, 15,992 um2, 5.21 mW
     - 10, 236 um2, 0.08 mW
     - 678, 15,992 um2, 5.41 mW
   * - ``sg13g2_buf_4``
     - 18, 261 um2, 0.09 mW
     - 203, 2,947 um2, 1.17 mW
     - 19, 276 um2, 0.09 mW
     - 206, 2,990 um2, 1.22 mW
   * - ``sg13g2_buf_2``
     - none
     - 507, 4,600 um2, 1.44 mW
     - none
     - 507, 4,600 um2, 1.52 mW
   * - ``sg13g2_inv_4``
     - 459, 4,997 um2, 0.83 mW
     - none
     - 459, 4,997 um2, 0.84 mW
     - none
   * - ``sg13g2_inv_2``
     - none
     - 459, 3,331 um2, 0.56 mW
     - none
     - 459, 3,331 um2, 0.57 mW
   * - All buffers and inverters
     - 1,943, 71,538 um2, 18.74 mW
     - 1,942, 31,179 um2, 9.93 mW
     - 1,944, 71,553 um2, 19.15 mW
     - 1,945, 31,222 um2, 10.35 mW
   * - ``sg13g2_slgcp_1`` (clock gates)
     - 190, 5,861 um2, 0.42 mW
     - 190, 5,861 um2, 0.37 mW
     - 190, 5,861 um2, 0.42 mW
     - 190, 5,861 um2, 0.37 mW

In release 1.0, 482 of the ``sg13g2_buf_16`` drew no power in the workload, below clock gates that
it keeps off. They cost area only, so release 1.1 gains their area as the sizing makes them
``sg13g2_buf_2`` or ``sg13g2_buf_4`` at the leaves of those branches.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock, level and figure
     - Release 1.0, slow / typical / fast
     - Release 1.1, slow / typical / fast
   * - ``clk_dsp``, frozen, insertion delay
     - 2.475 / 1.646 / 1.158 ns
     - 2.452 / 1.601 / 1.102 ns
   * - ``clk_dsp``, frozen, skew
     - 0.500 / 0.353 / 0.253 ns
     - 0.451 / 0.324 / 0.230 ns
   * - ``clk_dsp``, ECO, insertion delay
     - 2.532 / 1.683 / 1.184 ns
     - 2.516 / 1.647 / 1.135 ns
   * - ``clk_dsp``, ECO, skew
     - 0.513 / 0.362 / 0.262 ns
     - 0.463 / 0.337 / 0.242 ns
   * - ``clk_fab``, frozen, insertion delay
     - 1.703 / 1.110 / 0.759 ns
     - 1.683 / 1.075 / 0.734 ns
   * - ``clk_fab``, frozen, skew
     - 0.434 / 0.284 / 0.189 ns
     - 0.411 / 0.270 / 0.191 ns
   * - ``clk_fab``, ECO, insertion delay
     - 1.779 / 1.164 / 0.807 ns
     - 1.872 / 1.206 / 0.820 ns
   * - ``clk_fab``, ECO, skew
     - 0.470 / 0.313 / 0.220 ns
     - 0.555 / 0.375 / 0.262 ns

The ``clk_dsp`` limits are 3.0 ns of insertion delay and 0.6 ns of skew at every corner.
``clk_fab`` has no limit.

Outline, pins and grid
----------------------

The frozen layout of release 1.1 keeps release 1.0's floorplan. ``eco/check_floorplan.tcl``, run
with release 1.0's final database as the reference, found its ten macros, 643 rows, halos,
placement blockages and every wire and via of the supply nets equal to the database unit::

    PASS: macros, rows, halos, blockages and special wires equal the frozen layout's

``scripts/compare_lef.py`` found the abstract LEF of each level of release 1.1 equal to release
1.0's in outline, 193 pins and obstructions::

    freeport_azr: 193 pins, 12 obstruction lines, size 1981.92 BY 1330.56
    PASS: outline, pins and obstructions of build/views/freeport_azr/freeport_azr.lef equal those of <release 1.0>/build/views/freeport_azr/freeport_azr.lef
    freeport_azr: 193 pins, 12 obstruction lines, size 1981.92 BY 1330.56
    PASS: outline, pins and obstructions of build/views/freeport_azr_eco/freeport_azr.lef equal those of <release 1.0>/build/views/freeport_azr_eco/freeport_azr.lef

Worst paths
-----------

From ``scripts/path_excerpt.py`` on the R21 reports. At the frozen level the worst setup path is
now the AHB read-data output ``hrdata[1]`` at +0.055 ns, against +0.586 ns in release 1.0. Its
logic is unchanged, but the routed read-data mux output (``_63188_``, an ``sg13g2_nor4_1``) took
75 fF against 54 fF, which cost 0.40 ns, and the launching register's clock came 0.08 ns later.
At the ECO level the worst hold path is the AHB write-data input ``hwdata[30]`` at +0.001 ns. Its
budget counts from the mean ``clk_fab`` arrival at the registers, and the staging register's clock
comes late against that mean, since the ECO's ``clk_fab`` tree spreads its arrivals over 0.56 ns
at the slow corner and 0.26 ns at the fast one.

::

    freeport_azr, setup in func at slow_1p08V_125C
          0.0546  clk_fab        u_regfile.data_address[1]$_DFF_PN0_ -> hrdata[1]
          0.5333  clk_dsp        u_writer.write_data[26]$_DFF_P_ -> g_bank[2].u_bank.sram_din[26]$_DFFE_NP_
          0.6216  clk_dsp        u_writer.write_data[26]$_DFF_P_ -> g_bank[3].u_bank.sram_din[26]$_DFFE_NP_
    freeport_azr, hold in func at fast_1p32V_m40C
          0.0447  clk_dsp        scan_in[1] -> u_taps.taps[153]$_SDFF_PP0_
          0.0789  clk_fab        hwdata[29] -> u_regfile.g_staging[1].staging_word[29]$_DFF_P_
          0.0821  clk_fab        u_regfile.g_sched[9].schedule_lines[12]$_DFF_P_ -> u_regfile.g_staging[1].staging_word[11]$_DFF_P_
    freeport_azr, setup in shift at slow_1p08V_125C
          2.3254  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[1][1]$_DFFE_PP_
          2.4118  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[2][1]$_DFFE_PP_
          2.4288  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[3][1]$_DFFE_PP_
    freeport_azr, hold in shift at fast_1p32V_m40C
          0.0447  clk_dsp        scan_in[1] -> u_taps.taps[153]$_SDFF_PP0_
          0.0789  clk_fab        hwdata[29] -> u_regfile.g_staging[1].staging_word[29]$_DFF_P_
          0.0821  clk_fab        u_regfile.g_sched[9].schedule_lines[12]$_DFF_P_ -> u_regfile.g_staging[1].staging_word[11]$_DFF_P_
    freeport_azr_eco, setup in func at slow_1p08V_125C
          0.6213  clk_dsp        u_writer.write_data[21]$_DFF_P_ -> g_bank[3].u_bank.sram_din[21]$_DFFE_NP_
          0.6220  clk_dsp        u_writer.write_data[21]$_DFF_P_ -> g_bank[2].u_bank.sram_din[21]$_DFFE_NP_
          0.7030  clk_dsp        u_writer.write_data[12]$_DFF_P_ -> g_bank[2].u_bank.sram_din[12]$_DFFE_NP_
    freeport_azr_eco, hold in func at fast_1p32V_m40C
          0.0012  clk_fab        hwdata[30] -> u_regfile.g_staging[1].staging_word[30]$_DFF_P_
          0.0487  clk_fab        u_regfile.readback_data[74]$_DFF_PN0_ -> u_regfile.g_staging[1].staging_word[22]$_DFF_P_
          0.0503  clk_fab        u_regfile.ack_delayed$_DFF_PN0_ -> u_regfile.g_staging[1].staging_word[17]$_DFF_P_
    freeport_azr_eco, setup in shift at slow_1p08V_125C
          2.1514  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[1][1]$_DFFE_PP_
          2.2375  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[2][1]$_DFFE_PP_
          2.2709  path delay     u_regfile.blank[0]$_DFF_P_ -> u_mask.high[3][1]$_DFFE_PP_
    freeport_azr_eco, hold in shift at fast_1p32V_m40C
          0.0012  clk_fab        hwdata[30] -> u_regfile.g_staging[1].staging_word[30]$_DFF_P_
          0.0487  clk_fab        u_regfile.readback_data[74]$_DFF_PN0_ -> u_regfile.g_staging[1].staging_word[22]$_DFF_P_
          0.0502  clk_fab        u_regfile.ack_delayed$_DFF_PN0_ -> u_regfile.g_staging[1].staging_word[17]$_DFF_P_

Layout
------

The frozen layout of release 1.1 (R21):

.. image:: pictures/r21_final.png

Not checked
-----------

- DRC density rules, and the kit's extra rules, which sign-off does not run on a design of over
  10,000 cells.
- The inside of the SRAM macros in DRC and LVS (the kit's black boxes).
- Glitch power, since the activity comes from a simulation without cell delays.
- Equivalence with ``scan_en`` at 1, and the ``scan_out`` ports. The scan shift itself is covered
  by the project's scan flush simulation.
- The router's checker skips some LEF58_ENCLOSURE rules of the LEF, and nets with a non-default
  rule were held to the LEF's spacing rather than to that rule's.
- The clock-domain crossing check is structural.
- Three mutants that survive the bench (``sram_ren`` stuck at 1, ``bin_count`` never reset, and the
  threshold load condition), with the reasons given in the verification document. The RTL is that
  of release 1.0, so no new mutant was drawn.
- The power estimate of the clock tree stage (``make cts-power``) reads the activity of an earlier
  sign-off run by pin name, so its figures for cells that the earlier netlist lacked are
  propagated from their drivers. It judged the trials of R18, and sign-off's power check judges
  the release.
