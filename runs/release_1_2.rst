Release 1.2
===========

Release 1.2 adds the speed grade ``freeport_azr_fast``: the RTL of release 1.1 closed with
``clk_dsp`` at 7.69 ns (130 MHz), built in the kit update's restricted kit from synthesis on, on
release 1.1's footprint (Freeport-AZR specification, section Speed grade). The frozen and ECO
levels keep release 1.1's RTL, flow and figures. The RTL, the testbench and the model are those of
release 1.1.

The speed grade needed no RTL change and no floorplan change. Its first pass (record "Speed grade,
first pass (R23)") met every target, and its figures did not move in the two runs below.

Runs
----

R24 is ``make -j 3 -k signoff RECORD=--record`` in the working tree of commit acda70c, whose
frozen level was already built from the same files. It built the ECO and the speed grade to GDS,
ran every own script with its failure test, judged the three levels one after the other and wrote
their figures into ``runs/signoff.csv``. The frozen level's and the ECO level's rows came out equal
to release 1.1's (R21)::

    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 137 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 140 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS freeport_azr_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Every stage of the speed grade in R24 gave R23's figures, and so did its read path and clock
reports.

The comparison of the speed grade's floorplan with the frozen layout's (``eco/check_floorplan.tcl``
with ``LABEL=fast``) joined ``make signoff`` after R24 had started, so R24 ran it by hand on the
same databases, and it passed.

R25 is ``make -j 3 -k signoff RELEASE=--release`` from a new clone of commit 284174c, the release
commit. To acda70c it adds the recorded figures, the documents, the floorplan comparison of the
speed grade inside ``make signoff``, an earlier start of the speed grade's sign-off run, and one
set-up file shared by the report scripts. None of these is an input of a layout stage. It rebuilt the three levels to
GDS, ran every own script with its failure test, and judged each level with the release bars,
which add the record check against ``runs/signoff.csv`` and refuse any open item. It took 1 h
35 min::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 197 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 147 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_fast: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the three sign-off reports of R25 (88 for the frozen level, 93 for each of the
others) equals that of R24, apart from the simulation time of the bench, and the final picture of
the speed grade is byte for byte R23's. Commits after 284174c change only run records, documents
and the README.

Speed grade against release 1.1
-------------------------------

Release 1.1's figures come from R21, the speed grade's from R24. Power is that of sign-off's power
check: the workload run of the testbench at the typical corner on the extracted layout, at
117.5 MHz for release 1.1 and at 130 MHz for the speed grade.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off unless stated)
     - 1.1 frozen (installed kit)
     - 1.1 ECO (restricted kit)
     - 1.2 speed grade (restricted kit)
   * - ``clk_dsp`` period
     - 8.51 ns
     - 8.51 ns
     - 7.69 ns
   * - Setup slack, func, slow corner
     - +0.055 ns
     - +0.621 ns
     - +0.152 ns
   * - Worst setup path
     - ``hrdata[1]``
     - 
     - history read, bank 0
   * - Hold slack, fast corner
     - +0.045 ns
     - +0.001 ns (``hwdata[30]``)
     - +0.058 ns (``rx_sol``)
   * - Power, workload
     - 46.55 mW
     - 47.73 mW
     - 51.50 mW (goal 55.4 mW)
   * - Clock network
     - 11.00 mW
     - 11.43 mW
     - 11.55 mW
   * - Sequential
     - 14.84 mW
     - 14.93 mW
     - 16.31 mW
   * - Macros
     - 14.52 mW
     - 14.52 mW
     - 15.89 mW
   * - Combinational
     - 6.19 mW
     - 6.85 mW
     - 7.75 mW
   * - Cell area
     - 701,322 um2
     - 717,354 um2
     - 717,653 um2 (goal 758,149 um2)
   * - Logic cells (sign-off's size check)
     - 31,392
     - 31,392
     - 31,359
   * - ``clk_dsp`` insertion / skew, slow corner (``scripts/clock_report.tcl``)
     - 2.452 / 0.451 ns
     - 2.516 / 0.463 ns
     - 2.450 / 0.429 ns
   * - ``clk_fab`` insertion / skew, slow corner
     - 1.683 / 0.411 ns
     - 1.872 / 0.555 ns
     - 1.850 / 0.542 ns
   * - Static IR drop, worst rail
     - 0.16% (2.0 mV)
     - 0.16% (2.0 mV)
     - 0.09% (1.1 mV)
   * - Hold-buffer share of cell area
     - 0.29%
     - 0.37%
     - 0.31%
   * - Register clock-pin slew at typical
     - 100 ps
     - 105 ps
     - 121 ps
   * - Worst load, slow corner (limit 300 fF)
     - 284.1 fF
     - 263.5 fF
     - 296.1 fF (``g_bank[4].u_bank.read_data[18]``)

Scaled to 117.5 MHz, the speed grade's 51.50 mW would be 46.55 mW, the frozen level's figure and
1.2 mW below the ECO level's in the same kit. Its clock network draws 11.55 mW at 130 MHz, against
the ECO level's 11.43 mW at 117.5 MHz.

Footprint
---------

The speed grade's abstract LEF has the outline, the 193 pins and the obstructions of release
1.1's frozen level (``scripts/compare_lef.py`` against the views of R22), and its pin order file
equals release 1.1's. Its macros, 643 rows, halos, placement blockages and every supply wire and via
equal the frozen layout's in database units (``eco/check_floorplan.tcl``). Its sign-off
configuration holds ports, pins, pin order, outline and the TopMetal1 grid to the frozen layout
(``frozen``: 6 of 6 items passed).

Left open
---------

The speed grade's worst load is a read-capture register that drives the channel transit across
the die, at 296.1 of 300 fF, which leaves 1% of its limit.

The speed grade shares the open items of the other levels: DRC density rules and the kit's extra
rules, the inside of the SRAMs, glitch power, equivalence with ``scan_en`` at 1, and the three
surviving mutants. Its ``clk_fab`` tree spreads 0.54 ns at the slow corner, as the ECO level's
does, and one trial to narrow it did not help (record "Speed grade, first pass (R23)").
