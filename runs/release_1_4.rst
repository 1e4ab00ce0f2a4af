Release 1.4
===========

Release 1.4 adds CLIPPED, STATUS bit 7, at two new levels, ``freeport_azr_metal_eco`` and
``freeport_azr_metal_fast``: the ECO level and the speed grade, each changed in Metal1 to Metal5
and their vias alone on its spare field (Freeport-AZR specification, section Output clip flag).
The frozen level, the ECO level and the speed grade are release 1.3's and read bit 7 as 0. The
RTL, model and bench changes are patches in ``eco/clip/`` that make applies to copies, so the
frozen sources and the locked files are unchanged.

Runs
----

R32 made the fix on release 1.3's layouts, first on scratch copies and then with ``make
metal-eco`` and ``make metal-fast``, signed off both metal levels and recorded their figures
(record "CLIPPED by a metal-only fix at both metal levels (R32)").

R33 is ``make -j 3 -k signoff RELEASE=--release`` from a new clone of commit 7e82120, the release
commit. It rebuilt all five levels to GDS from the checkout, ran every own script with its failure
test, and judged each level with the release bars, which add the record check against
``runs/signoff.csv`` and refuse any open item. It took 1 h 51 min (exit 0)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_fast: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 137 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_metal_fast: 31 passed; not applicable: rebuilt, levels, faults

Every own script and failure test passed, among them the base-layer digest of both metal starts
and its failure test, the spare report with the used list, the scan flush and the load margin
(89.4%, 89.7%, 87.5%, 89.7% and 87.5%). Every figure of the five sign-off reports (88 for the
frozen level, 93 for each of the others) equals R31's for the base levels and R32's for the metal
levels, apart from the simulation time of the bench. The final DEF of each base level equals R31's
line for line, and that of each metal level equals R32's. The abstract LEF of each base level
equals R31's in outline, pins and obstructions (``scripts/compare_lef.py``), and that of each metal
level equals its base level's (``make views-metal-eco`` and ``views-metal-fast`` in R33). Commits
after 7e82120 change only run records, documents and the README.

Base levels against metal levels
--------------------------------

Figures of R33, equal to R32's for the metal levels and to R29's and R31's for the base levels.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 30 18 17 18 17

   * - Figure
     - ``freeport_azr_eco``
     - ``..._metal_eco``
     - ``freeport_azr_fast``
     - ``..._metal_fast``
   * - Setup, func / shift, slow (ns)
     - +0.117 / +2.325
     - +0.104 / +2.319
     - +0.149 / +1.648
     - +0.150 / +1.645
   * - Hold, func and shift, fast (ns)
     - +0.060
     - +0.060
     - +0.048
     - +0.047
   * - Worst load (margin 90%)
     - 89.7%
     - 89.7%
     - 87.5%
     - 87.5%
   * - Workload power (mW; goal 48.2 and 55.4)
     - 46.88
     - 47.05
     - 51.77
     - 51.98
   * - Spare field's power, typical (mW)
     - 0.024
     - 0.085
     - 0.026
     - 0.092
   * - Cell area (um2)
     - 735,220
     - 735,220
     - 738,274
     - 738,274
   * - Cells added, removed, resized, moved
     -
     - 0
     -
     - 0
   * - Nets rerouted
     -
     - 67
     -
     - 71
   * - Layers changed
     -
     - Metal1 to Metal5, Via1 to Via4
     -
     - Metal1 to Metal5, Via1 to Via4
   * - Diodes taken
     -
     - 1 (``spare_14_diode_0``)
     -
     - 0

The fix rewired 26 spare cells, two spare clock gates and, at the ECO level, one spare diode: 3
``sg13g2_sdfrbpq_1``, 6 ``sg13g2_buf_4``, 2 ``sg13g2_nand4_1``, 2 ``sg13g2_nor4_1``, 2
``sg13g2_mux2_2``, 5 ``sg13g2_inv_2``, 4 ``sg13g2_nand2_1``, 1 ``sg13g2_o21ai_1``, 1
``sg13g2_and2_1``, 2 ``sg13g2_slgcp_1`` and 1 ``sg13g2_antennanp``. The loads of every tie after
the fix, the routing rounds and the pictures with the used spares and their nets are in R32's
record. No tie drives more than eight loads.

Open
----

* Round half to even waits for a base revision (Freeport-AZR specification, section Output clip
  flag).
* The cure of an antenna violation by a jump to a higher layer is not a step of the procedure. The
  one violation of R32 that two diodes could not cure was avoided by repeaters.
* The fix uses 29 spare cells where the plan estimated about a dozen.
* The bench's same-cycle case of a clip and a RUN rise rests on the synchronizer's timing in
  simulation (Freeport-AZR verification document, section The patched bench).
* Unchanged from release 1.3: DRC density rules and the kit's extra rules, the inside of the SRAM
  macros in DRC and LVS, glitch power, equivalence with ``scan_en`` at 1, and three surviving
  mutants.
