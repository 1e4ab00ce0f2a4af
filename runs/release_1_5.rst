Release 1.5
===========

Release 1.5 adds the wide derivative ``freeport_azr_wide``, the RTL of the other levels built with
``FREEPORT_AZR_WIDE`` and ``FREEPORT_AZR_CLIPPED`` for the chip's wide-swath variant of four slices
at 1,024 bins (Freeport-AZR specification, section Wide derivative). It has eight 1024x32 history
SRAMs and an outline and floorplan of its own, and it is built from synthesis in the restricted kit
of the kit update. Its views name the cell ``freeport_azr_wide``. The five levels of release 1.4
are unchanged. Their synthesized netlists equal release 1.4's by the committed digest, and their
final layouts equal R33's.

Runs
----

R39 (record "Six levels, record run with the derivative's new clock tree") was ``make signoff``
with ``RECORD=--record`` from a clean clone of commit 0af9773. It signed off all six levels and
wrote the derivative's figures into ``runs/signoff.csv``.

R40 is ``make -j 3 -k signoff RELEASE=--release`` from a new clone of commit dbafdbf, the release
commit, with an empty HOME. Commits between 0af9773 and dbafdbf change only run records, documents
and the README. R40 rebuilt all six levels from synthesis to GDS, ran every own script with its
failure test, wrote the views of every level, and judged each level with the release bars, which
add the record check against ``runs/signoff.csv`` and refuse any open item. The make call exited 0
after 1 h 43 min on an otherwise idle machine::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS freeport_azr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_metal_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS freeport_azr_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed 17 of 17 items at every level. Every own script and failure test passed (33
failure tests reported failing as they should), among them the netlist digest of the three base
levels, the four-state reset simulation of the RTL and netlists at 512 and 1,024 bins, the scan
flush of every level, the load margin (89.4%, 89.7%, 87.5%, 89.7%, 87.5% and 86.8%), the spare
reports, the derivative's read paths with the capture rule, and its view names::

    PASS: netlist, LEF, both SDCs, three Liberty and SPEF views and the GDS of build/views/freeport_azr_wide name the cell freeport_azr_wide
    PASS: every output at most 90% of its limit, worst 86.8%
    farthest register outside the channels: u_weights.capture0[12]$_DFF_P_ at 176.0 um (at most 200)

The final DEF of each of the six levels equals R39's byte for byte (``cmp``), and those of the five
released levels also equal R33's. Every figure of the six sign-off reports (88 for the frozen level
and the derivative, 93 for each of the others) equals R39's, and for the released levels R33's,
apart from the bench's simulation time.

Derivative against the frozen level
-----------------------------------

Figures of R40 (equal to R39's). The frozen level is built in the installed kit and the derivative
in the restricted kit, whose routing capacitance is 12% higher, so their timing and power differ by
kit as well as by size. Utilization is the area of the cells and SRAMs over the core area, at the
floorplan from the synthesized netlist and at the end from sign-off's report.

.. list-table:: Sign-off figures, R40
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``freeport_azr``
     - ``freeport_azr_wide``
   * - Die
     - 1,981.92 x 1,330.56 um (2,637,063 um2, 1.490)
     - 2,310.72 x 1,549.80 um (3,581,154 um2, 1.491)
   * - Core
     - 1,961.76 x 1,307.88 um (2,565,747 um2)
     - 2,290.56 x 1,527.12 um (3,497,960 um2)
   * - Utilization, floorplan / final
     - 51.8% / 58.4%
     - 52.1% / 57.4%
   * - History SRAMs
     - 8 x 512x32
     - 8 x 1024x32
   * - SRAM area
     - 779,459 um2
     - 1,263,161 um2
   * - Cell area
     - 719,642 um2
     - 744,033 um2
   * - Logic cells, registers, placed cells
     - 31,392, 5,157, 46,255
     - 31,390, 5,188, 46,922
   * - Setup, slow corner, func / shift
     - +0.438 / +2.449 ns
     - +0.206 / +1.118 ns
   * - Hold, fast corner, func / shift
     - +0.038 / +0.038 ns
     - +0.073 / +0.073 ns
   * - History read, final layout, worst to best bank
     - +0.874 to +1.550 ns
     - +0.304 to +0.318 ns
   * - History SRAM clock to output, slow corner with the late derate
     - 6.73 to 6.76 ns
     - 7.65 to 7.66 ns
   * - Capture registers after their macro, final layout
     - -0.176 to +0.400 ns
     - +0.079 to +0.096 ns
   * - Weight read, final layout
     - +2.082 / +2.121 ns
     - +2.184 / +2.259 ns
   * - ``clk_dsp`` insertion, slow / typical / fast
     - 2.496 / 1.648 / 1.147 ns
     - 2.795 / 1.833 / 1.270 ns
   * - ``clk_dsp`` skew, slow / typical / fast
     - 0.522 / 0.357 / 0.262 ns
     - 0.462 / 0.372 / 0.295 ns
   * - ``clk_fab`` insertion / skew, slow
     - 1.696 / 0.427 ns
     - 2.039 / 0.446 ns
   * - Register clock-pin slew at typical
     - 102.8 ps
     - 89.6 ps
   * - Workload power, of which SRAMs and clock
     - 45.76 mW, 14.52 mW (31.7%), 10.15 mW
     - 54.25 mW, 19.76 mW (36.4%), 10.94 mW
   * - Static IR drop, worst rail
     - 0.13% (1.54 mV)
     - 0.07% (0.80 mV)
   * - Hold buffers
     - 0.47% of cell area
     - 0.35%
   * - Worst load at the slow corner
     - 89.4%
     - 86.8%
   * - Wire length
     - 2,784,522 um
     - 2,971,532 um
   * - Spare field
     - 59 clusters, 9 clock gates, farthest register 166.1 um
     - 73 clusters, 10 clock gates, farthest register 176.0 um

The derivative's history read is its tightest path, as the plan expected: its SRAM's clock to
output is 0.9 ns longer than the 512x32's, which leaves about 0.3 ns where the frozen level has
0.9 to 1.6 ns. Its tree therefore clocks each bank's capture registers after the bank's macro, where
the frozen level's tree lets them come up to 0.176 ns before (banks 5 to 7). The frozen level's
read paths were read with ``scripts/read_path_report.tcl`` on R40's final layout, outside the make
call, since ``make signoff`` runs that report at the derivative and the speed grade only::

    bank                                 macro capture    lead
    g_bank[4].u_bank.u_sram.u_macro      1.974   2.374   0.400
    g_bank[7].u_bank.u_sram.u_macro      2.241   2.065  -0.176

The derivative's workload covers 1,024 bins a line, so it runs 335,885 ns against 174,672 ns and
its power is the mean over that run. Its SRAMs draw 36% more (19.76 against 14.52 mW). Sign-off
feeds its grid at 345 points, the frozen level's at 260.

.. figure:: pictures/r39_wide_routed.png

   The routed derivative with the registers of each unit and the spare clusters highlighted, drawn
   from R39's final layout, which R40's equals

Open
----

* The derivative's spare field is 2.76% of its cell area, over the plan's under 2%, since its grid
  keeps the released levels' pitch over a die 17% larger each way.
* At 1,024 bins the extra mutant draws keep seven survivors with written reasons (Freeport-AZR
  verification document, section Surviving mutants). The derivative's bench cases run only with
  ``FREEPORT_AZR_WIDE``.
* ``flow/loads_wide.tcl`` repeats the tail of the released levels' load stage.
* Unchanged from release 1.4: DRC density rules and the kit's extra rules, the inside of the SRAM
  macros in DRC and LVS, glitch power, equivalence with ``scan_en`` at 1, and three surviving
  mutants at every level.
