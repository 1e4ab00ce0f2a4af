Spare field, first pass (R26)
=============================

R26 is the first build of the frozen level and the speed grade with the spare field and the margin
repair of release 1.3 (Freeport-AZR specification, sections Spare cells and Margins), in the
working tree of commits 0adf144 to 00aa726, followed by ``make -j 3 -k signoff RECORD=--record``.
It decided four changes of the flow, each found by a stage or a check that stopped. The ECO level
was not finished in R26: its build was stopped in routing once the frozen layout was known to
change.

Trial to the repair stage
-------------------------

The field went in at the placement stage with no other change. Detailed placement, stitching, the
clock tree and the repair kept every spare as planned, and ``scripts/spare_report.tcl`` passed on
the placed layouts. Early sign-off passed on the placed frozen layout with the spare gates'
enables taken as 1 (18 exceptions, 19 of 19 ``constrained`` items). Against release 1.2 (R24) the
repair stage read:

.. list-table:: Repair stage, placement estimate
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Frozen, R24
     - Frozen, R26
     - Speed grade, R24
     - Speed grade, R26
   * - Setup, slow corner
     - +0.226 ns
     - +0.356 ns
     - +0.254 ns
     - +0.080 ns
   * - Cell area
     - 697,181 um2
     - 714,509 um2
     - 713,393 um2
     - 732,288 um2

The field adds 16,614 um2 (1,434 cells). The speed grade's worst path at the repair stage was the
AHB output ``hrdata[3]``, and every class stayed positive.

What stopped, and what followed
-------------------------------

#. The timer held each spare clock gate's output at 0 from its tied enable, with the test enable at
   1 too, so the spare registers had no clock and 59 scan inputs were unconstrained
   (``check_setup reports 59 problems`` in stitching). The constraints now take the spare gates'
   enables as 1 in both modes, and the flow ignores the timer's warning about that one conflict.
#. At the speed grade, global routing gave ``setup -0.109 ns`` on the history read of bank 6. Its
   macro clock came at 2.644 ns against 2.075 ns at the capture registers, from a buffered tap
   840 um from its driver that the placement estimate had put at 2.286 ns. A buffered tap now takes
   a driver within 400 um; the same bank was then tapped directly at 2.260 ns and global routing
   gave +0.091 ns.
#. Detailed routing of both levels stopped at the name check after 20 minutes:
   ``304 nets share their name with an instance: spare_10_high ...``. Each tie net now carries the
   suffix ``_net``, and the placement stage refuses a taken name.
#. A test of the margin repair on release 1.2's routed frozen layout stopped the resizer
   (``EST-0104 inconsistent parasitics state``) when drivers were sized up before
   ``repair_design``. The margin steps now follow it. The test then sized three drivers up
   (``g_bank[1].u_bank.read_data[11]`` from 95% of its limit) and ended at 88.6%, with no margin
   miss.
#. The spare report took a routing stage's antenna diode on a spare register's chain net for a
   second load. Diodes of the routing stages are now skipped.
#. The frozen level's own clock report failed:
   ``skew 0.638 ns from u_output.g_entry[8].stored[27]$_DFF_P_/CLK (limit 0.600 ns)``. The four
   latest registers, falling-edge SRAM input registers of channel A at 2.654 ns, hung on a leaf
   buffer that the tree builder had put on a channel B branch, 890 um from its driver, whose net
   carried 452 fF. Without them the spread was 0.567 ns. A leaf buffer more than 400 um from the
   middle of its siblings now moves to the nearest net of the same depth and branch below the
   centre. The frozen level was not signed off in R26.

Margins by stage
----------------

Each stage record gives the worst hold slack at the fast corner and the worst load against its
Liberty limit at the slow corner, on the placement or global-route estimate up to global routing
and on the flow's extraction after it. Both margins were lost in detailed routing, and the last
routing stage took them back.

.. list-table:: Hold and worst load after each stage, R26
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Stage
     - Frozen hold
     - Frozen load
     - Speed grade hold
     - Speed grade load
   * - repair
     - +0.100 ns
     - 79.9%
     - +0.100 ns
     - 78.8%
   * - global route
     - +0.100 ns
     - 81.5%
     - +0.094 ns
     - 59.7%
   * - detailed route
     - +0.055 ns
     - 106.0% (``_59589_/Y``)
     - +0.065 ns
     - 103.7% (``g_bank[1].u_bank.read_data[10]``)
   * - loads
     - +0.054 ns
     - 89.1% (``g_bank[1].u_bank.read_data[7]``)
     - +0.065 ns
     - 85.5% (``g_bank[5].u_bank.read_data[27]``)
   * - sign-off
     - not run
     - not run
     - +0.065 ns
     - 85.5% (``scripts/load_margin.tcl``)

No endpoint was below +0.03 ns of hold after detailed routing, so the loads stage added no hold
buffer at either level.

Speed grade sign-off
--------------------

The speed grade of R26 passed sign-off with the record written::

    PASS  drc          3 of 3 items passed, 1740 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS freeport_azr_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.190 ns, hold +0.065 ns, workload power 51.81 mW (clock 11.78, registers 16.27, macros
15.89, logic 7.86 mW), cell area 737,376 um2, clock-pin slew 116 ps, worst load 85.5%. The spare
field drew 0.025 mW at the workload. These figures were not kept: the clock tree change rebuilds
the level, and runs/signoff.csv was restored.
