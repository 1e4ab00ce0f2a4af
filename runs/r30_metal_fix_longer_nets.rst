Metal-only fix, longer detours and a diode (R30)
================================================

R30 repeats the metal-only procedure of record "Metal-only fix (R28)" on the same scratch copy of
R27's ECO level, to exercise the antenna cure that R28 did not need. It ran ``eco/metal_fix.tcl``
with ``METAL_FIX_METHOD=special`` (the changed nets routed with every other net held, as in R28's
result) in the working tree of commit 2a48ee4 with the additions of this record: a setting for the
distance between the load pin and the inverter pair (``METAL_FIX_DISTANCE``), a setting that puts a
cluster diode on the load's new net after the first routing (``METAL_FIX_DIODE=1``), and a refusal
of any fix whose extracted setup or hold slack is negative.

Longer detours
--------------

Three fixes put the inverter pair of a cluster in front of a load pin 600, 1,000 and 1,400 um
away, so that the net from the driver and the net back to the load are each as long as the
distance. No changed net broke the antenna rule, so neither cure was used::

    chosen: cluster 10, net _27170_ (1 load), driver _53561_/Y (sg13g2_o21ai_1),
            load pin _53562_/B (sg13g2_nand3_1), distance 600.0 um, setup slack 2.944 ns
    special-net routing, round 1: 45361 nets held, 0 DRC markers, 0 antenna violations on the
            changed nets, 0 changed nets unrouted, 0.8 min in the scratch session

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Distance
     - Net from the driver, wire by layer (um)
     - Net back to the load, wire by layer (um)
     - Result
   * - 600 um
     - Metal2 18, Metal4 1, Metal5 579
     - Metal2 24, Metal3 580
     - 0 markers, 0 antenna violations; setup at the load pin +1.688 ns
   * - 1,000 um
     - Metal2 6, Metal3 599, Metal4 404
     - Metal2 1, Metal3 17, Metal4 405, Metal5 580
     - 0 markers, 0 antenna violations; setup at the load pin +1.055 ns
   * - 1,400 um
     - Metal2 3, Metal3 312, Metal4 1,226
     - Metal2 2, Metal3 239, Metal4 1,231, Metal5 70
     - 0 markers, 0 antenna violations; setup at the load pin -2.748 ns, refused

The long spans lay on Metal3 to Metal5, and ``check_antennas`` found every ratio within the rule.
Which connection kept each ratio down was not traced. The case of review row DR-26, a net of 100
to 300 um that breaks the rule, did not occur in these nets; it can still occur where a long run
lies on a layer that joins the driver only through a higher one.

The 1,400 um fix took 2.8 mm of new wire through the inverter pair, and the extracted slow-corner
setup slack at its load pin fell from +1.306 ns (placement estimate before the fix) to -2.748 ns.
The stage refused it, as it now must::

    metal fix: FAIL: timing on the extracted wires, setup -2.748 ns at the slow corner
    make: *** [eco/metal_fix.mk:28: metal-fix] Error 1

The rule that picks the net screens the slack before the change only, so a longer detour needs
that screen raised or a nearer cluster.

A cluster diode
---------------

With ``METAL_FIX_DIODE=1`` the stage made R28's change again (cluster 48, ``_02635_`` into
``_62622_/A``, 200 um) and then lifted one of the cluster's diodes from its tie onto the load's new
net, as it would for a violation, and routed again::

    METAL_FIX_DIODE: a diode goes on metal_fix_48_out without a violation
    antenna: spare_48_diode_0 lifted from spare_48_low_3_net onto metal_fix_48_out
    special-net routing, round 2: 45360 nets held, 0 DRC markers, 0 antenna violations on the
            changed nets, 0 changed nets unrouted, 0.6 min in the scratch session
    cells changed: 0
    nets whose wires changed: 5 (5 changed by the fix, 0 others)

The tie net that the diode left joined the changed nets and was routed again too. Sign-off with
the fix's scratch configuration, run twice with the same verdicts and counts, the second time as
``make metal-fix-signoff METAL_FIX_DIR=build/metal_fix/diode METAL_FIX_METHOD=special
METAL_FIX_DIODE=1`` after the last change to the script::

    PASS  equiv        6 of 6 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  frozen       6 of 6 items passed, 76 s
    PASS  routing      7 of 7 items passed, 221 s
    SIGNOFF PARTIAL metal_fix (not signed off): 4 passed

Its count of the change: ``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``,
``cells_moved 0``, ``nets_rerouted 5``. Metal5 and TopMetal1 did not change.

What was not run or not met
---------------------------

* The diode went on a net that had no violation, so the run shows that the diode step is
  metal-only and routes clean, not that it cures a violation.
* The cure by a jump to a higher layer is not implemented in ``eco/metal_fix.tcl``: the stage
  would stop on a violation once both of the cluster's diodes are used.
* The start layout is R27's ECO level, whose spares had lost their dont_touch marks; the stage
  reported it and changed only the fix's cells and nets.
* No DRC, LVS, timing sign-off or power was run on these scratch layouts.
