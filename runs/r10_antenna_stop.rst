Clean make signoff stopped by one antenna net (R10)
===================================================

R10 covers the clean ``make -j 3 -k signoff RECORD=--record RELEASE=--release`` runs started after
R9, each from a new clone of main with an empty ``build/``. None reached the GDS. Each failure was
fixed before the next run was started.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Commit
     - Stopped at
     - Cause and fix
   * - 820616e
     - global route
     - ``[ERROR EST-0104] inconsistent parasitics state``. The added load repair ran after
       ``repair_antennas``, and the resizer refuses to start there, even after a new estimate (the
       same in a debugging session with a marker before each command). Fixed in 05ca938 by
       repairing loads once more before antenna repair.
   * - 05ca938
     - synthesis
     - Two Yosys runs of the ORFS synthesis under ``make -j 3`` wrote the same files at once
       (``json.decoder.JSONDecodeError`` in ``mem_dump.py``). Fixed in 8c483c3: ORFS is called with
       ``-j 1``, and each failure test waits for its check, since some share a work folder.
   * - 8c483c3
     - detailed route (stopped by hand)
     - The R9 clone, rebuilt with the same route stage, ended detailed routing with one antenna
       violation after three diode rounds, and the run was stopped since it would end the same
       way. The rounds were given a ratio margin of 30 and five rounds (c1f2237).
   * - c1f2237
     - detailed route (stopped by hand)
     - The first round again found 12 nets and inserted 15 diodes, as without the margin, so the
       run was stopped in favour of the next fix.
   * - 9329d33
     - detailed route
     - Five diode rounds, then one buffer split, left one violation, and the stage stopped (below).

The net that stopped the route stage connects a ``sg13g2_buf_8`` repeater in the south channel
between the history banks to a buffer 275 um east and to a ``sg13g2_mux2_1`` 450 um north::

    Net: net19756
      Pin:   place16791/A (sg13g2_buf_4)
        Layer: Metal2
          Cumulative area ratio:  247.45
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Each diode round put one more diode beside the buffer, and the ratio did not change. A diode
protects only metal at or below its connection, and the router joined the diodes through Metal3,
above the long Metal2 run. A buffer midway between the driver and ``place16791`` cured that gate,
but routing the net again moved a long Metal2 run onto the path to the multiplexer::

    antenna: place16791/A on net19756 split by a buffer at the midpoint
    Net: net19756
      Pin:   _54810_/A1 (sg13g2_mux2_1)
        Layer: Metal2
          Cumulative area ratio:  282.28
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Commit 5036645 keeps three diode rounds and then splits each gate that still breaks the rule, in up
to three passes with a detailed route after each.

In the run of 9329d33 the own checks that need no routed layout passed, and their failure tests
failed as they should: the four-state simulation of RTL and netlist (nine runs each, with the one
listed exclusion), the floorplan check of the placed design, the feed-point comparison and the
TopMetal2 spacing test. The checks of the final layout, the ECO and sign-off did not run.
