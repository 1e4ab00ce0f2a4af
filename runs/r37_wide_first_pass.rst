Wide derivative, first pass to GDS (R37)
========================================

R37 took ``freeport_azr_wide`` from the placed layout of R34 through scan stitching, the clock tree,
repair, global and detailed routing, the routed load repair and the GDS
(``make LEVEL=freeport_azr_wide gds``, 4 threads, 8 for detailed routing and the load repair), with
the scripts of commit 72bcfdf, and then ran ``signoff run signoff/freeport_azr_wide.toml`` once. It
decided the derivative's clock trunk and its bank taps, and the repair of the long adder-tree nets
round W1. The level is not signed off::

    SIGNOFF FAIL freeport_azr_wide (not signed off): 28 passed; failed: clocks, record
    slew/func/typ_1p20V_25C  158.79 ps (at most 150), u_mac.partial_carry_i[128]$_DFF_P_/CLK; 4 of 5261 pins over

``record`` failed because ``runs/signoff.csv`` has no row for the derivative yet. DRC, LVS, antenna,
slack, IR drop, the goals and every other check passed.

Stages
------

.. list-table:: Figures by stage (setup at the slow corner, hold at the fast corner)
   :header-rows: 1
   :widths: 34 18 12 16 10

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Cell area (um2)
     - Time
   * - Scan stitch
     - +0.281 / 0
     - +0.094
     - 700,063
     - 46 s
   * - Clock tree (before its repair)
     - -0.382 / -0.71
     - -0.080
     - 736,955
     - 182 s
   * - Repair
     - +0.287 / 0
     - +0.100
     - 739,241
     - 44 s
   * - Global route (0 overflow)
     - +0.084 / 0
     - +0.100
     - 742,908
     - 417 s
   * - Detailed route (extracted; 0 DRC, 0 antenna)
     - -0.832 / -2.18
     - +0.062
     - 743,049
     - 2,054 s
   * - Routed load repair
     - +0.102 / 0
     - +0.059
     - 743,149
     - 464 s

Global routing used 44% of Metal2, 45.5% of Metal3, 14.5% of Metal4 and 16.3% of Metal5. The scan
stitch made eight chains (611, 467 falling-edge, 611, 611, 611, 612, 869 and 869 registers), and
the scan flush passes through every one of them on the final netlist and fails on exchanged scan
inputs, as it should.

Clock tree
----------

The ``clk_dsp`` trunk runs 1,875 um from the southwest root east along the south band and north
through the 20 um gap between banks 5 and 6 (x about 884 um) to the middle of the band at
(1141, 796) um, with seven ``sg13g2_buf_16`` after the root. A trunk round the east end of the
south row would have been about 3,100 um. Three trees were built:

#. With the released levels' taps the skew was 0.912 ns. The leaves along the pin strips were all
   full at eight loads, so banks 5 and 6 were tapped from the gate tree at 2.08 ns.
#. With each bank tapped behind its capture gate the skew was 0.656 ns. The spare registers came
   0.38 to 0.47 ns after the mean, because their gates' subtrees are deep.
#. With the late gates lifted up the gate tree the tree met its limits. Each bank's macro takes its
   clock from the net that feeds its capture gate, through four ``sg13g2_buf_2``, and the stage
   stops if any macro is clocked after its earliest capture register.

.. list-table:: ``clk_dsp`` on the final layout (``scripts/clock_report.tcl``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Insertion (at most 3.0 ns)
     - 2.762 ns
     - 1.725 ns
     - 1.173 ns
   * - Skew (at most 0.6 ns)
     - 0.584 ns
     - 0.350 ns
     - 0.244 ns

.. list-table:: History read of each bank at the slow corner (``scripts/read_path_report.tcl``)
   :header-rows: 1
   :widths: 10 30 30 30

   * - Bank
     - After the tree: macro clock / capture clock / slack (ns)
     - Final: macro clock / capture clock / slack (ns)
     - Final: earliest capture register's clock less its macro's, late arrivals (ns)
   * - 0
     - 2.671 / 2.516 / +0.330
     - 2.478 / 2.317 / +0.309
     - 0.084
   * - 1
     - 2.667 / 2.513 / +0.331
     - 2.479 / 2.323 / +0.312
     - 0.086
   * - 2
     - 2.634 / 2.484 / +0.332
     - 2.471 / 2.315 / +0.312
     - 0.088
   * - 3
     - 2.648 / 2.501 / +0.340
     - 2.446 / 2.297 / +0.323
     - 0.093
   * - 4
     - 2.600 / 2.462 / +0.342
     - 2.485 / 2.321 / +0.305
     - 0.080
   * - 5
     - 2.557 / 2.426 / +0.347
     - 2.459 / 2.298 / +0.306
     - 0.081
   * - 6
     - 2.581 / 2.446 / +0.344
     - 2.478 / 2.317 / +0.303
     - 0.081
   * - 7
     - 2.433 / 2.314 / +0.351
     - 2.248 / 2.121 / +0.322
     - 0.094

The capture clock in the table is the early arrival at the capture register, the macro clock the
late arrival at ``A_CLK``. Every bank has at least +0.303 ns on its read, above the +0.25 ns that
the plan asks for after the tree, with a clock to output of 7.65 to 7.66 ns. The weight SRAMs have
+2.10 to +2.41 ns. The rule that the capture registers are clocked no earlier than their macro held
at the clock tree stage, where the stage checks it on estimated wires, and it holds on the final
layout too: compared by their late arrivals at the slow corner, every bank's earliest capture
register is clocked 0.080 to 0.094 ns after its macro (last column).

The first version of this record called the rule a miss on the final layout. The probe behind the
last column prints the capture register's arrival less the macro's, and its positive figures were
read the wrong way round. ``scripts/read_path_report.tcl`` now prints the same comparison for each
bank (``bank macro capture lead``) and, with ``CAPTURE_RULE=1``, fails on a negative lead. On
R37's final database it gives the figures of the last column and passes::

    bank                                 macro capture    lead
    g_bank[0].u_bank.u_sram.u_macro      2.478   2.561   0.084
    g_bank[4].u_bank.u_sram.u_macro      2.485   2.566   0.080
    g_bank[7].u_bank.u_sram.u_macro      2.248   2.342   0.094

Routing and the load repair
---------------------------

Detailed routing lost 0.9 ns. The multiply-accumulate logic sits on both sides of W1, partly in the
pin strip below it, and adder-tree nets from below W1 to the array above it run round the macro.
Their guides were 650 to 900 um long already, and the extraction gave them 0.10 to 0.22 pF, behind
which single-drive cells took 1.1 to 2.1 ns (``u_mac.tree_carry_i[14]`` at -0.832 ns). The
derivative's routed load repair (``flow/loads_wide.tcl``) runs the released levels' load and hold
repair and then sizes up every driver over 30% of its Liberty limit on a path within 0.05 ns of
failing, or puts an ``sg13g2_buf_4`` beside one without a larger size. Ten cells changed, and setup
came back to +0.102 ns. Its first three tries failed on faults of the script itself (a stopped run,
EST-0104 after a cell swap, and a clash of Tcl variables).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - R37
   * - Setup, slow corner, func / shift
     - +0.102 / +1.127 ns
   * - Hold, fast corner, both modes
     - +0.059 ns
   * - Static IR drop, VDD / VSS
     - 0.06% / 0.07%
   * - Workload power
     - 54.56 mW
   * - Hold buffers
     - 263 ``sg13g2_buf_2``, 0.32% of the cell area
   * - Worst load on sign-off's slow extraction
     - 89.4% (``u_mac.partial_sum_i[161]``)
   * - Spare field
     - 73 clusters, 10 clock gates, farthest register 176 um
   * - Register clock-pin slew at typical
     - 158.79 ps at ``u_mac.partial_carry_i[128]``, 4 pins over 150 ps (fails)

The four slow clock pins are three ``u_mac.partial_carry_i`` registers, which one ``sg13g2_buf_16``
leaf west of W1 feeds through 222 fF of wire east of it, because their gate-copy group was cut
across W1, and ``spare_58_flop``, fed from the band through a bank gap into the south band (239 fF).

A repair in the routed load stage, a buffer beside every clock pin over 170 ps at the slow corner as
at the ECO level, was tried afterwards and stopped before it finished. On the stage's own
parasitics it found 18 pins over that bound, clock gate inputs among them and up to 285 ps, where
sign-off's extraction has four register pins over 150 ps at typical, so its measure does not match
sign-off's and it was not kept. The cure belongs in the tree: gate groups that do not straddle a
weight SRAM, and a leaf buffer of their own for far registers.

.. figure:: pictures/r37_wide_routed.png

   The routed derivative with the registers of each unit and the spare clusters highlighted (R37)

Open after R37: the clock-pin slew, the skew margin at the slow corner (0.584 of 0.6 ns), the load
margin (89.4% of 90%), the multiply-accumulate logic on both sides of W1 (the cause of the long
nets), and a ``runs/signoff.csv`` row for the derivative. ``scripts/xcheck.sh`` was not run on the
derivative, since it reads ``design.json`` without the defines.
