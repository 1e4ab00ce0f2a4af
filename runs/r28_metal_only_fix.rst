Metal-only fix (R28)
====================

R28 carries out the metal-only procedure of the spare field once, on a scratch copy of the ECO
level of R27 (Freeport-AZR specification, section Spare cells), with ``eco/metal_fix.tcl`` in the
working tree of commit 6932deb, and judges it with
``signoff run signoff/metal_fix.toml --only frozen,routing,antenna,equiv``. It is no released level.
``make metal-fix-signoff`` at commit f2f1194, whose script differs only in its comments, gave the
same choice, the same four nets, no changed cell and the same four passing checks.

The change is function-neutral: two spare inverters of one cluster in series in front of one load
pin. The stage chose the net by its rule (one driver and one load, both ordinary logic, the load
pin 200 um from the middle of a cluster's inverter pair, at least 1.0 ns of setup at the pin)::

    chosen: cluster 48, net _02635_ (1 load), driver _62614_/Y (sg13g2_a22oi_1),
            load pin _62622_/A (sg13g2_nand4_1), distance 200.0 um, setup slack 2.206 ns

Five pin connections changed: both inverter inputs left ``spare_48_low_1_net``, ``_02635_`` drives
the first inverter, and the second drives ``_62622_/A``. No cell was added, removed, moved or
resized, fill included, and no diode was needed.

Routing. The detailed router, run on the whole layout, routed the four changed nets clean but
rewired 220 other nets as well, most of them clock nets (``clknet_0_clock_gated_1`` and others), and
left one antenna violation on a net that the fix does not touch (``net19877``). The stage then routed
the changed nets again in a scratch session read from DEF, with the other 45,361 routed nets held
as special wiring, and spliced their wires into the layout. That result was kept::

    special-net routing, round 1: 45361 nets held, 0 DRC markers, 0 antenna violations on the
    changed nets, 0 changed nets unrouted, 0.6 min in the scratch session
    nets whose wires changed: 4 (4 changed by the fix, 0 others)
    layers whose shapes changed: Metal1 to Metal4, Via1 to Via3
    timing, extracted: setup 0.118 ns (slow), hold 0.060 ns (fast)
    setup slack at _62622_/A after the fix: 1.877 ns (slow corner, extracted)

The changed nets are ``_02635_``, the two new nets between the inverters and the load, and the tie
net that the inverters left. Metal5, TopMetal1 and the power grid did not change. The stage took
14.6 minutes, 12.1 of them in the whole-layout routing that was then set aside.

Sign-off::

    PASS  routing      7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  frozen       6 of 6 items passed, 59 s
    SIGNOFF PARTIAL metal_fix (not signed off): 4 passed; not run: lock, design, ...

Sign-off's own count of the change is ``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``,
``cells_moved 0`` and ``nets_rerouted 4``. The frozen table keeps the base layers (every cell in its place, fill too), the pins, the pin order,
the outline and the TopMetal1 grid with its vias, against the ECO layout of R27. Equivalence is with
the ECO level's synthesized netlist, in function with ``scan_en`` at 0.

What was not run or not met
---------------------------

* The start layout was the ECO level of R27, whose spare cells had lost their dont_touch marks
  (``signoff/pending``). The stage reports it and changed only the cells and nets of the fix.
* The fix was not taken through DRC, LVS, timing sign-off or power, and its GDS was not compared
  with the ECO level's beyond the frozen table.
* The curing of an antenna violation with a cluster's diodes was not exercised: the fix's nets
  needed none. ``eco/metal_fix.tcl`` has no cure by a jump to a higher layer, which the procedure
  of the specification also allows.
* The sign-off folder of the first run was removed before this record was written; the lines
  above are from its log, and the repeat's folder holds the same verdicts.
