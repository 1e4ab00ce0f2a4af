Load repair on the routed layout, stopped by a name clash (R12)
==============================================================

R12 is ``make -j 3 -k signoff RECORD=--record`` from a new clone of commit c675d9d with an empty
``build/``. That commit adds a ``loads`` stage after detailed routing, which repairs slew and load
on the extracted layout, and gives the ECO's routing stage the frozen flow's antenna split.

The frozen level routed exactly as in R11 (same setup, hold and cell area at global and detailed
route). The new stage found the R11 pin again and four more within its 10% margin::

    loads: 1 slew and load violations on the extracted layout
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    record: stage=5_3_loads minutes=6.3 setup_wns_slow=0.389 ... hold_wns_fast=0.064 ...
            changed_cells=5 slew_cap_violations=0 drc_markers=0 antenna_nets=0

The inverter ``_59589_`` went from 302 fF to within its limit, and no pin was over a limit after
the stage or in the final stage's report.

Two traps were met while the stage was written, on the R11 database. Extraction rewrites the wires
of the open database, and the detailed router misreads them afterwards: it stopped with DRT-1010
(non-orthogonal wire) on SRAM pin nets, and after those nets were cleared it started its first pass
with 360,045 violations on a layout that had routed clean. Reading the layout back from DEF did not
help. The stage now takes its parasitics from the SPEF of a separate extraction session
(``ROUTE_STEP=extract``), and its first pass then started with 694 violations and ended with 0.
The resizer's EST-0104 after ``repair_antennas`` does not arise, since the stage is a session of its
own.

The frozen level then stopped in the scan flush simulation::

    build/freeport_azr/6_final.v:134683: error: 'antenna_split_119852' has already been declared in this scope.
    build/freeport_azr/6_final.v:14106:      : It was declared here as a net.
    SCAN FAIL iverilog failed (see build/scan/compile.log)

``insert_buffer`` appends its own counter to the names that it is given. The antenna split gave the
buffer and its net the same stem, and the second pass's buffer took the first pass's net name. The
flow's timer showed the same fault as 51 dropped entries of that net's parasitics at each corner
(STA-1652), in the loads stage and in the hand-off SPEF. The split now gives the buffer and the net
different stems (commit 158b2df), and ``check_unique_names`` stops a stage where a net shares its
name with an instance. It fails on the R12 loads database and passes on R11's.

The ECO level of R12 was left to run, to try the ECO's new antenna split and loads stage. Its
sign-off did not run, since the frozen level's did not.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R11 (5036645)
     - R12 (c675d9d)
     - Limit
   * - Worst load at the slow corner, flow extraction
     - 302 fF (1 pin)
     - within limits (0 pins)
     - 300 fF
   * - Setup slack, slow corner, after the last routing stage
     - +0.388 ns
     - +0.389 ns
     - >= 0
   * - Hold slack, fast corner, after the last routing stage
     - +0.062 ns
     - +0.064 ns
     - >= 0
   * - Cell area
     - 742,365 um2
     - 742,423 um2
     -
   * - Router, antenna markers
     - 0, 0
     - 0, 0
     - 0

Not checked in R12: the frozen level's sign-off run and the own checks after the scan flush, the
ECO's sign-off run and ``signoff run --release``.
