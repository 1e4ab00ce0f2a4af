Revision B, the antenna cure by a new diode (R43)
=================================================

Neither revision B level broke the antenna rule in R41 or R42, so the routing step's cure, a new
``sg13g2_antennanp`` in the fill next to the load pin farthest from the net's driver, had not run.
R43 ran it once on a scratch copy of ``freeport_azr_revb``'s edited layout (``1_edit.odb`` of R41)
with ``METAL_FIX_DIODE=1``, which gives the read join ``revb_hrdata_8`` a diode after the first
round without a violation, as the metal-only procedure's proof did on the spare field.

The first attempt stopped in the cure::

    Error: revb_route.tcl, 138 invalid command name "NULL"

The fill that the diode's cell took was put back under the name ``revb_fill_1``, which the edit step
had already given. odb refused the second instance of that name, and the script used the refused
one. Fix: ``eco/revb_fill.tcl`` now numbers new fill after the highest ``revb_fill_`` number in the
layout, and stops on a refused name. The edit step starts from a layout without such names, so its
result is unchanged.

The second attempt passed::

    antenna: revb_diode_1 at _62175_/B on revb_hrdata_8
    special-net routing, round 2: 45149 nets held, 0 DRC markers, 0 antenna violations on the
        changed nets, 0 changed nets unrouted, 2.7 min in the scratch session
    cells changed: 4
      removed FILLER_316_1608 (sg13g2_fill_4)
      removed FILLER_316_1612 (sg13g2_fill_1)
      added revb_diode_1 (sg13g2_antennanp)
      added revb_fill_212 (sg13g2_fill_2)
    router: 0 DRC markers, 0 antenna violations at routing; final layout: 0 antenna violations,
        all nets routed, 0 nets without wires
    PASS: no DRC marker, no antenna violation, every net routed, only listed cells changed, setup and
        hold met

The diode took three of the five sites of two fill cells beside the NAND of ``hrdata[8]``, the two
sites left over got new fill, and the routing's check allowed exactly these cells. Timing on the extracted wires was that of R41
(setup +0.105 ns, hold +0.060 ns). The scratch layout is no level and was not signed off.
