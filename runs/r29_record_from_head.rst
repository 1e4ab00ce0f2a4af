Spare field, record run from the committed scripts (R29)
========================================================

R29 is ``make -j 3 -k signoff RECORD=--record`` from a new clone of commit 2a48ee4, the first build
of the ECO scripts that mark the spare field again after the DEF (``protect_spares``) and make every
spare FIRM again after each diode round (``firm_spares``). It rebuilt the three levels from
synthesis to GDS, ran every own script with its failure test, and judged each level. The make call took
1 h 47 min.

The ECO level's spare report now passes, before sign-off and after it with the workload's
activity::

    clusters 59 (datapath 38, north 10, west 6, south 5), clock gates 9, spare cells 1434 of
        46504 logic cells (3.08%), spare area 16614 of 735220 um2 (2.26%)
    farthest register outside the channels: u_writer.main_q[5]$_DFFE_PP_ at 166.1 um (at most 200)
    spare power at typical, workload activity: 0.0236 of 46.618 mW (0.05%)
    PASS: the spare field is as planned

The frozen level's sign-off did not run inside the make call. Its spare report and that report's
failure test were prerequisites of ``signoff-frozen`` with no order against the GDS, so under
``-j 3`` the report started at once and stopped::

    ERROR: build/freeport_azr/6_final.odb does not exist
    make: *** [Makefile:129: spare-report] Error 1
    make: Target 'signoff' not remade because of errors.
    exit 2 after 6398 s

R27 had not shown this, since it ran the levels as separate make calls. Commit 4c819d2 moves both
into the recipe of ``signoff-frozen``, after the GDS. The frozen level's remaining steps of that
recipe (the spare report and its failure test, sign-off with ``--record``, the load margin and its
failure test, and the spare report with the workload's activity) were then run by hand, in the
same order and with the same commands, on R29's frozen layout, and so were the worst-path excerpts
of the three levels::

    PASS: the spare field is as planned
    spare_report.tcl failed on the bad spare field as it should
    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS: every output at most 90% of its limit, worst 89.4%
    load_margin.tcl failed on a margin of 50% as it should

    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS: every output at most 90% of its limit, worst 89.7%

    SIGNOFF PASS freeport_azr_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS: every output at most 90% of its limit, worst 87.5%

Every stage line of the three levels (setup, hold, worst load, cell area and instances from the
repair stage to the final layout) equals R27's, and the recorded figures did not change:
``runs/signoff.csv`` came out of the run identical to the committed file. The final DEF of each
level equals R27's line for line, apart from one line at the ECO level: ``spare_45_flop`` is FIRM
where R27 had it PLACED, at the same place. The figures of R27 in the README and the record "Spare field, record run
(R27)" therefore stand for the committed scripts.

.. list-table:: Sign-off figures, R29 (equal to R27)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen
     - ECO
     - Speed grade
   * - Setup, func, slow
     - +0.438 ns (``hrdata[0]``)
     - +0.117 ns (``hrdata[0]``)
     - +0.149 ns (bank 6 read)
   * - Hold, func, fast
     - +0.038 ns (``scan_in[4]``)
     - +0.060 ns
     - +0.048 ns
   * - Worst load, slow
     - 89.4%
     - 89.7%
     - 87.5%
   * - Workload power
     - 45.76 mW
     - 46.88 mW
     - 51.77 mW
   * - Cell area
     - 719,642 um2
     - 735,220 um2
     - 738,274 um2
   * - Spare report
     - PASS, 166.1 um
     - PASS, 166.1 um
     - PASS, 170.8 um

The spare report's own power total (45.50, 46.62 and 51.48 mW) is the sum of every instance's
power in its own session at the typical corner with the workload's activity, and differs from
sign-off's power figure. The field's share (0.05%) is taken against that total.

Not run in R29: ``make views-compare`` against release 1.2's views, and the release bars. Both
belong to the release run.
