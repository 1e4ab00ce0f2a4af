Spare field, record run (R27)
=============================

R27 is the build of all three levels with the spare field and the margin repair, and their sign-off
with ``RECORD=--record``, in the working tree of commit d7304ae. The frozen level and the speed
grade were built to GDS from the scripts of commit 199bd2e, the ECO from the frozen layout of R27,
and the sign-off runs wrote their figures into ``runs/signoff.csv``. Every level gave SIGNOFF PASS,
every own script and its failure test passed except the spare report at the ECO level, and both
margins hold on the signed-off layouts::

    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS freeport_azr_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen level and the speed grade ran as three make calls (``signoff-frozen``, ``signoff-fast``,
``signoff-eco``) rather than one ``make -j 3 -k signoff``, so that the ECO could be built while the
frozen level was judged. ``scripts/path_excerpt.py`` was run by hand afterwards. R27 is no release
run: release 1.3 needs a clean ``make signoff RELEASE=--release``, which was not run.

Margins by stage
----------------

Hold is the worst slack at the fast corner, load the worst output against its Liberty limit at the
slow corner. Up to global routing they rest on estimates, from detailed routing on the flow's
extraction, and the last line on sign-off's (the hold goal and ``scripts/load_margin.tcl``).

.. list-table:: Hold and worst load after each stage, R27
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - Frozen hold
     - Frozen load
     - ECO hold
     - ECO load
     - Speed grade hold
     - Speed grade load
   * - repair
     - +0.099
     - 79.9%
     - -0.108
     - 85.5%
     - +0.100
     - 78.8%
   * - global route
     - +0.100
     - 67.4%
     - (in repair)
     - (in repair)
     - +0.098
     - 64.2%
   * - detailed route
     - +0.042
     - 98.1%
     - +0.060
     - 89.7%
     - +0.067
     - 98.5%
   * - loads
     - +0.037
     - 89.4%
     - +0.060
     - 89.7%
     - +0.048
     - 87.5%
   * - sign-off
     - +0.038
     - 89.4%
     - +0.060
     - 89.7%
     - +0.048
     - 87.5%

Hold in ns. The ECO's repair stage ends at global routing; its line gives the global-route
estimate after the hold repair, which read +0.100 ns on the frozen extraction before the changed
nets were routed globally. The worst loads were ``_54611_/Y`` at the frozen level,
``g_bank[0].u_bank.read_data[19]`` at the ECO and ``g_bank[3].u_bank.sram_din[24]`` at the speed
grade. Detailed routing lost both margins at every level: hold fell by 0.03 to 0.06 ns and the
worst load rose to 98% of its limit. The last routing stage sized up two drivers at the frozen
level (``g_bank[4].u_bank.read_data[10]`` from 98%) and seven cells at the speed grade. No endpoint
was below +0.03 ns after detailed routing, so no hold buffer was added at any level.

Release 1.2 and R27
-------------------

.. list-table:: Sign-off figures, release 1.2 (R24) and R27
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Frozen 1.2
     - Frozen R27
     - ECO 1.2
     - ECO R27
     - Speed 1.2
     - Speed R27
   * - Setup, slow (ns)
     - +0.055
     - +0.438
     - +0.621
     - +0.117
     - +0.152
     - +0.149
   * - Hold, fast (ns)
     - +0.045
     - +0.038
     - +0.001
     - +0.060
     - +0.058
     - +0.048
   * - Worst load
     - 94.7%
     - 89.4%
     - 87.8%
     - 89.7%
     - 98.7%
     - 87.5%
   * - Power (mW)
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
   * - Placed cells
     - 44,619
     - 46,255
     - 44,869
     - 46,504
     - 44,797
     - 46,573
   * - Clock-pin slew, typical (ps)
     - 100
     - 103
     - 105
     - 105
     - 121
     - 126
   * - IR drop
     - 0.16%
     - 0.13%
     - 0.16%
     - 0.12%
     - 0.09%
     - 0.10%

The worst loads of release 1.2 are those of its sign-off reports (284.1, 263.5 and 296.1 fF of
300). Power includes the field. The frozen level's setup rose from +0.055 to +0.438 ns: its worst
path is the output ``hrdata[0]`` from a ``clk_fab`` synchronizer.

.. list-table:: ``clk_dsp`` insertion and skew at the slow corner, own clock report
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Insertion
     - Skew
     - Earliest sink
   * - Frozen
     - 2.496 ns
     - 0.522 ns
     - ``g_bank[4]`` macro clock pin
   * - ECO
     - 2.586 ns
     - 0.500 ns
     - ``u_output.g_entry[8].stored[27]``
   * - Speed grade
     - 2.506 ns
     - 0.484 ns
     - ``u_output.az_q[8]``

Spare field
-----------

``scripts/spare_report.tcl`` after each sign-off run, with the workload's activity:

.. list-table:: Spare field, R27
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
   * - Area and share of cell area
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
   * - Pins judged, findings
     - every pin, none
     - every pin as planned; 1,367 findings (below)
     - every pin, none

The field has 38 clusters in the datapath, 10 in the north band, 6 in the west column and 5 in the
south band. Its registers draw no clock in function: the field's power is the clock gates' clock
pins and leakage.

At the ECO level the report found every spare in its planned place, with its planned master and
every pin as planned, and 1,367 findings of another kind::

    FAIL spare_0_mux is not dont_touch
    ... (1,366 spare cells)
    FAIL spare_45_flop is PLACED, not FIRM
    FAIL: 1367 findings in the spare field

The ECO builds its database from a DEF of the frozen layout, and a DEF carries no dont_touch. The
first report of the ECO, before it judged dont_touch, failed on ``spare_45_flop`` alone: it was
FIRM in ``2_repair.odb`` and PLACED in ``3_route.odb``, after the ECO's detailed routing and diode
rounds, at its planned place. The ECO now marks the field again after reading the DEF
(``protect_spares``), and every diode round of the routing stages ends by making the spares FIRM
again (``firm_spares``). No ECO layout of these scripts has been built, so the miss stands in
``signoff/pending``.

Not run in R27
--------------

* The scratch proof of the metal-only procedure on the ECO level (``make metal-fix``,
  ``metal-fix-signoff``), which release 1.3 needs.
* A clean ``make signoff RELEASE=--release``.
* The ECO level's spare report after sign-off with the workload's activity ran by hand; its power
  figure above comes from that run.
* ``make views-compare`` was not run. ``scripts/compare_lef.py`` compared the views of R27, written
  by ``signoff-eco``, with release 1.2's (R25): outline, 193 pins and obstructions equal at every
  level (the speed grade's against release 1.2's frozen level), and the pin order files are equal.

The pictures of the three final layouts with the clusters marked are ``runs/pictures/r27_spares.png``,
``r27_eco_spares.png`` and ``r27_fast_spares.png``.
