Released levels rebuilt with the defines in the RTL (R38)
=========================================================

R38 rebuilt the three base levels of release 1.4 from a clean clone of commit 17fa838, in which
the RTL takes ``FREEPORT_AZR_WIDE`` and ``FREEPORT_AZR_CLIPPED`` and the flow has the derivative's
scripts, and compared their layouts with those of release 1.4's release run R33 (commit 7e82120).
It decided that the released levels are unchanged by that work, as DR-31 asks, ahead of the
release run that will judge it again.

The clone ran ``.ci/run`` first, then ``make gds``, ``make fast-gds`` and ``make eco`` at the
Makefile's thread counts. ``make fast-gds`` first ran ``make netlist-digest-check``, which found the
three synthesized netlists equal to the committed digest of release 1.4's::

    PASS freeport_azr: build/flow/results/ihp-sg13g2/freeport_azr/base/1_synth.v equals the digest (255680 lines)
    PASS freeport_azr_eco: build/eco-netlist/1_synth.v equals the digest (255680 lines)
    PASS freeport_azr_fast: build/flow_fast/results/ihp-sg13g2/freeport_azr/base/1_synth.v equals the digest (254675 lines)

.. list-table:: Final DEF against R33's, line for line (``diff``)
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - R38 file
     - Result
   * - ``freeport_azr``
     - ``build/freeport_azr/6_final.def``
     - equal
   * - ``freeport_azr_eco``
     - ``build/freeport_azr_eco/6_final.def``
     - equal
   * - ``freeport_azr_fast``
     - ``build/freeport_azr_fast/6_final.def``
     - equal

Commit 72bcfdf then changed the clock tree script for the derivative's trunk and taps. The frozen
level built from a clean clone of that commit through the clock tree stage gave a ``4_1_cts``
equal in DEF to R38's, so the released tree is unchanged by it. The metal levels start from the
final layouts of the ECO level and the speed grade, and their fix script and digests did not
change. Not run in R38: sign-off of any level, the metal levels' fixes, and the views.
