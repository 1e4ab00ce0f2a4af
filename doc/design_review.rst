Design review
=============

The plan was read against the requirements alone, with concrete cases worked step by step through
it. Each finding below held for the plan and changed it. The last column names the
testbench run (``+test=NAME``), own check or flow run that covers the finding.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With six taps and no blind candidate, seven valid pulses must lose one, and two lines with the
       same phase can need opposite choices. The phase and gap code alone cannot tell them apart.
     - Each scheduled line carries a tap window (newest tap and grow side) chosen by the controller
       that solves the weights.
     - ``+test=windows``
   * - DR-2
     - medium
     - Candidates followed the writer. Eight slots were readable before pulse P+1 arrived, and P+2's
       start could rewrite the blind interval of P-6 while the last bins of a line were in flight.
     - Every line carries P, candidates are the slots of P-6 to P, and mask, selects and gap code are
       formed once at S0. The first beat of P+2 waits until the lines of P have issued their last
       read.
     - ``+test=intervals``
   * - DR-3
     - high
     - Channels of 80 um with a 40 um halo on each side left no rows, so read-capture registers landed
       far from ``A_DOUT`` and the 1.3 ns read path failed. The clock trunk had no repeater sites.
     - Keep-out of 10 um, about 60 um of rows per channel, capture register within about 50 um of
       its pins, a 40 um south band of rows, trunk in rows only.
     - Placement run with the floorplan check (capture-register distance), and the slow-corner
       slack of the capture paths at sign-off (runs R6 and R7)
   * - DR-4
     - high
     - With a sequence length of 6 or less two candidates among seven are blind, only five valid taps
       remain for six, and a blanked sample entered the sum unreported.
     - The gap code names the blind age nearest the line's centre, other blind taps are forced to
       zero, and such samples are counted in BLIND_COUNT.
     - ``+test=seqlen`` (lengths 1, 4, 6, 7 and 32, count read back)
   * - DR-5
     - high
     - After a start or a datapath reset, the first lines read slots that held power-up or
       pre-reset data as valid pulses.
     - A written bit per slot, cleared by a datapath reset, by RUN rising and by a cut pulse. No line
       for P until P-6 to P are written in this run.
     - ``+test=start``, and the four-state reset simulation (``scripts/xcheck.sh``)
   * - DR-6
     - high
     - A fabric reset alone cleared the request toggle while the datapath ran, so the datapath saw a
       new request and wrote staging data into the weight SRAM without a flag. A datapath reset in
       the write cycle could move ``A_WEN`` and ``A_ADDR`` between edges.
     - Either reset resets both handshake ends, the datapath copies index and data into its own
       holding register, the weight write path is cleared on a clock edge, staging writes get ERROR
       while a load is pending, and a datapath reset clears WEIGHTS_VALID.
     - ``+test=loadreset`` (a reset of each kind in every half cycle of a load, then readback of all
       sets)
   * - DR-7
     - medium
     - With ``az_ready`` held low the line never ended, so a load that waited for the end of a line
       never completed, and a readback with wait states would hang the bus.
     - Loads use every cycle without a history read, credit stalls included. Readback is posted with
       a DONE bit.
     - ``+test=backpressure``
   * - DR-8
     - medium
     - A pulse with ``rx_pulse`` past the sequence length read a never-written schedule entry, so the
       line count and phase were unknown.
     - The schedule line counts are cleared, and an out-of-range pulse is written, starts no line,
       leaves its slot not written and sets PULSE_ERROR.
     - ``+test=start``, and the four-state reset simulation (``scripts/xcheck.sh``)

Findings on the second reading
------------------------------

The second reading worked through the reset and crossing rules and the tap rule of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-9
     - high
     - A fabric reset alone, seen in the datapath through an asynchronously asserted copy, cleared the
       handshake between a falling and a rising edge. The weight SRAM could then write a set at a
       changed address, and WEIGHTS_VALID, cleared only by a datapath reset, left it in use.
     - Each reset enters the other domain through a synchronizer that asserts it on that domain's
       clock. Each handshake end acts on a toggle one cycle after its synchronizer shows it, so the
       reset copy arrives first. A write the datapath has already taken completes. A fabric reset
       clears WEIGHTS_VALID too.
     - ``+test=loadreset`` (fabric reset in every half cycle of a load)
   * - DR-10
     - high
     - After a datapath reset with RUN still 1, lines restarted after seven pulses with a weight
       table that the controller was still reloading.
     - WEIGHTS_VALID, synchronized into ``clk_dsp``, is a condition for starting a line. The
       controller sets it after the last load is acknowledged.
     - ``+test=resets``
   * - DR-11
     - high
     - A fabric reset cleared the schedule asynchronously while synchronized RUN was still 1, so the
       sequencer could read a half-cleared entry.
     - Tables have no asynchronous reset. After a fabric reset they are cleared in one cycle once the
       datapath reports IDLE, and table writes get ERROR until then (TABLES_READY).
     - ``+test=resets`` (fabric reset while a line is in progress)
   * - DR-12
     - medium
     - With two or more blind candidates the gap code had to name the one nearest the output time,
       which the block does not know. Two readings of the phase gave different weight sets.
     - Each scheduled line carries the candidate age nearest its output time and a side for ties.
       The gap code is the blind age nearest that centre.
     - ``+test=windows``, ``+test=seqlen``

Findings on the signed-off implementation
-----------------------------------------

The frozen layout of run R7, the ECO of run R8 and the repository at that point were read against
the specification's definition of signed off. Runs R11 to R14 are the clean ``make signoff`` runs
that followed the fixes, and R14 signed both levels off.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - high
     - The ECO passed every group of checks, but in three partial runs and on a layout made before
       the ECO script's clock-slew step, so it was not signed off.
     - ``make signoff`` builds both levels from a clean checkout and runs one whole sign-off run on
       each, recording both.
     - Run R14: SIGNOFF PASS for both levels, figures recorded (R11 to R13 failed on one load, one
       antenna net, a name clash and a stale pending row in turn)
   * - DR-14
     - medium
     - "Floorplan, macros, pins and grid are unchanged" was measured only for ports, pins, pin order,
       outline and TopMetal1 wires.
     - ``eco/check_floorplan.tcl`` compares macros, rows, halos, blockages and every supply wire
       and via with the frozen database.
     - ``make eco-checks``, ``eco-checks-test`` (a bank moved by one site, one Metal5 strap removed)
   * - DR-15
     - medium
     - The RTL comparison left 80 of 17,690 points on random runs, because synthesis merged or
       dropped 100 registers of redundant state (equal, inverted, copied or constant once loaded).
     - The redundant state is out of the RTL (Freeport-AZR specification, section RTL freeze), and
       the ``[[retimed]]`` list is gone.
     - ``signoff --only rtl`` on the synthesized netlist of ddbf412, and run R9
   * - DR-16
     - high
     - The four-state reset check ran only on the RTL. On the netlist, with the datapath released
       1,000 ns before the fabric, LOAD_BUSY stayed unknown: a fabric reset left the datapath's
       acknowledge toggle, so an early WLOAD or WREAD could take a false acknowledge.
     - Both ends of the weight handshake are cleared by a fabric reset. The one remaining unknown
       (TABLES_READY) is simulation pessimism, excluded by name with its reason.
     - ``make xcheck`` (RTL and netlist, nine release orders and gaps), ``+test=loadreset``
   * - DR-17
     - low
     - A mutant of a constant bit in the tap selector's unreset line registers survived, because the
       mutant runs start from all ones, the value the RTL always wrote there.
     - The constant bits are gone with DR-15, and the bench has a run that starts from zeros.
     - ``+test=windows +seed=2 +power_on_reset``
   * - DR-18
     - low
     - BLIND_COUNT saturation at 65,535 and reads within three ``clk_fab`` cycles of its clear were
       listed as bench holes.
     - Directed checks of both.
     - ``+test=saturation``, ``+test=seqlen``
   * - DR-19
     - low
     - The run records gave no timing path.
     - ``scripts/path_excerpt.py`` writes the worst endpoints of each sign-off run, and the records
       quote them.
     - Run records R11, R13 and R14
   * - DR-20
     - low
     - CI ran ``signoff run --early`` on the frozen level only.
     - ``make early-eco`` runs it on the ECO level's synthesized netlist with the one-for-one swaps.
     - CI (``make ci``)
   * - DR-21
     - low
     - The committed feed points of the drop analysis lacked the easternmost VDD strap
       (x = 1,958.44 um), so R7 and R8 were analysed with 247 VDD points for 260.
     - The list is written again from the grid, and a check compares it with the flow's grid.
     - ``make power-sources-check``, ``power-sources-check-test``

Findings on the clock tree of release 1.1
-----------------------------------------

The clock tree stage of release 1.1 sizes every tree buffer below the trunk to its load and drives
each falling-edge register from an ``sg13g2_inv_2``. The change was read against the specification
alone, at the first version of the sizing, which took each wire at the half-perimeter of its net.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-22
     - high
     - The macro taps join tree nets after the buffers are sized. A leaf sized to
       ``sg13g2_buf_2`` near two banks can take two direct taps up to 150 um away, and then drives
       over 66 fF with a late and slow edge on its falling-edge registers.
     - Once the taps of a round are placed, each tapped net's driver is sized up again where its
       load needs it, before the latencies of the next round are measured.
     - Clock tree stage log (tap drivers sized up), and the sign-off clock-pin slew at typical on
       both levels (run R21)
   * - DR-23
     - medium
     - The half-perimeter of a cluster with a pin at each corner is two thirds of its shortest
       tree, so a leaf could be given ``sg13g2_buf_2`` at a real load 45% over its limit, and the
       ECO's 12% more wire capacitance adds to that. The ECO does not size clock buffers again.
     - Loads are the pins and the wires of the placement estimate at the slow corner, read before
       the first swap, and each size stops at 0.25 ns of delay, where an ``sg13g2_buf_2`` leaf
       gives 0.14 ns of slew against the ECO's 0.17 ns.
     - The ECO run's count of clock pins buffered for slew, its clock report and the sign-off
       clock checks of the ECO level (run R21)

Findings on the spare field and the margins of release 1.3
----------------------------------------------------------

Release 1.3 adds a spare field to every level and two margins to the signed-off result
(Freeport-AZR specification, sections Spare cells and Margins). The plan of that release was read
in ordinary operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-24
     - high
     - The margins were asked of the stage that already holds them. The repair stage keeps 0.1 ns
       of hold and 20% of load margin and the loads stage 10%, yet release 1.2 ended at +0.001 ns
       of hold (ECO level, ``hwdata[30]``) and 296.1 of 300 fF (speed grade). The margin is lost
       after the repair: unchanged nets are judged by their global routes, only pins over 100% were
       sized up, detailed routing and the diode rounds follow, no hold repair sees extracted wires,
       and the ECO's clock pin buffers came after its hold repair.
     - The margins are targets of the signed-off layout. The last routing stage of every level
       repairs both on the extracted wires before the resizer estimates them, routes again, and
       stops on a miss. The ECO buffers clock pins before its hold repair.
     - Stage records of runs R26 and R27 (hold and worst load after every stage from the repair to
       the final layout), the hold goal of each sign-off configuration and
       ``scripts/load_margin.tcl`` on sign-off's extraction (R27, R29 and R31: +0.038, +0.060 and
       +0.048 ns; 89.4%, 89.7% and 87.5%)
   * - DR-25
     - high
     - Free-running spare registers broke the power goal. About 50 clocked spares cost 0.25 to
       0.5 mW with their pins, wires and leaf buffers, and the ECO level had 0.47 mW left under
       its 48.2 mW goal.
     - The spare registers of a group share an ``sg13g2_slgcp_1`` with its enable tied low and its
       test enable on ``scan_en``, so they get no clock in function and shift in scan.
     - Workload power of each level against its goal and the field's share of it
       (``scripts/spare_report.tcl`` after sign-off; R27 and R29: 0.024 to 0.026 mW, 0.05%); the
       scan flush through the chains that hold the spares (R27, R29 and R31, every level)
   * - DR-26
     - high
     - A metal-only fix could not cure an antenna violation. A new net of 100 to 300 um into a
       spare input breaks the antenna rule as long nets of this design do, and a diode or a split
       buffer would be a new cell.
     - Each cluster holds two ``sg13g2_antennanp``. The metal-only fix cures antennas only with
       these and with jumps to a higher layer, and the procedure is proven once on a scratch copy
       of the ECO level.
     - Run R28 (``make metal-fix``, ``metal-fix-signoff``): an inverter pair in metal alone on a
       scratch copy of the ECO level, judged by sign-off with base layers, pins and the TopMetal1
       grid frozen, and by the routing, antenna and equivalence checks. Run R30: detours of 600 to
       1,400 um broke no antenna rule, and a cluster diode put on a changed net in metal alone
       passed the same checks. No violation has been cured yet, and the cure by a jump to a
       higher layer is not implemented
   * - DR-27
     - medium
     - The spare report failed in ordinary operation. Detailed placement runs in several stages
       and moves cells marked dont_touch, the ECO buffers clock pins over 0.17 ns of slew, and the
       hold repair buffers scan nets, so "moved" or "connected" fired at every level.
     - Spares are FIRM from their creation, so no legalization and no ECO moves them. The report
       judges each pin and allows buffers on ``scan_en``, chain nets and gated branches. It fails on
       a new load on a spare output, and on a moved, resized or removed spare.
     - ``scripts/spare_report.tcl`` at every level in ``make signoff`` and on the placed layouts in
       CI, and its failure test (``make spare-report-test``); PASS at every level in R29 and R31,
       after the ECO's miss in R27

Findings on the output clip flag
--------------------------------

The plan's section on the output clip flag, a metal-only fix for release 1.4, was read for faults
in ordinary operation, at limits, at resets and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-28
     - medium
     - No logic 1 for the gate enables. Every tie of a cluster drives the fanout limit of eight,
       and each group gate's own tie is a tie-low, so joining a gate enable to the cluster's tie-high
       makes it drive nine loads and fails the fanout check. An unused input that must be 1 meets
       the same limit.
     - A logic 1 comes from a spare inverter whose input stays on its low tie, for the
       ``clk_dsp`` group (``spare_gate_6``) and the ``clk_fab`` group (``spare_gate_1``). The fix
       joins a reset only to a net that drives fewer than eight loads, and stops on any changed net
       over eight.
     - Sign-off ``electrical`` at both metal levels; the spare report lists every tie's load after
       the fix (R32, R33)
   * - DR-29
     - high
     - The frozen table compared the fix with a rebuild, not with the base whose masks exist. A
       tool or script change between releases moves one repair buffer by a site, the rebuilt start
       moves with it, ``base_layers`` passes, and Metal1 to Metal5 are drawn for a base that
       differs from the released one.
     - Each start is checked against a committed digest of release 1.7's base layers of its level
       (every instance, master, origin and orientation, fill included) before the fix, and the
       stage stops on a difference.
     - ``scripts/base_digest.tcl`` in ``make metal-eco`` and ``make metal-fast``, and its failure
       test on a start with one cell moved by one site (``make base-digest-test``, last run in
       R48)
   * - DR-30
     - medium
     - The 130 MHz part still clipped unseen. The speed grade is made too and carries the same
       field, but the plan left its bit 7 at 0, so in high-PRF mode a set with gains of 1.25 clips
       a full-scale input and no register shows it, while the same bit means "no clip" on the other
       part.
     - The same fix is made on the speed grade as ``freeport_azr_metal_fast``, by the same script,
       which finds the nets by their RTL names; the crossing's bound there is 7.69 ns.
     - Sign-off of ``freeport_azr_metal_fast`` and the patched bench's workload at 7.69 ns (R32 and the
       release run R33)

The reading also found sound, by working the cases through: the clip rule (bits 19 to 15 of the S6
sum not all equal is exactly a value outside -32768 to 32767), the alignment of the S6 valid with
the gated S6 registers, the set winning over the clear in one cycle, each reset alone and both
together, the crossing's load and delay with one ``sg13g2_buf_4`` (about 250 fF over 1,300 um, about
1 ns of the bound), hold between the synchronizer registers, equivalence with renamed registers and
clock gates, the crossing's structure and the chains. It corrected the cost of the two clocked
groups from a few microwatts to about 0.05 to 0.1 mW, within the 1.3 mW left under the ECO level's
48.2 mW goal, and noted that the ``hrdata[7]`` join must stay off the cone's critical path, since
STATUS had no bit 7 term to join. These are estimates from reading.

Findings on the wide derivative
-------------------------------

The plan's section on the wide derivative for release 1.5 was read with the rest of the plan for
faults in ordinary operation, at limits, at resets and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-31
     - high
     - Choosing the history macro by a ``BINS`` parameter renamed the released levels. The choice
       needs a generate ``if``, every generate block is a new scope, and at 512 bins the macro
       becomes ``g_bank[1].u_bank.u_sram.genblk1.u_macro``. The pin script looks the banks up by
       exact name and stops, the eight bank components of each DEF change name, and the base-layer
       digest stops both metal stages.
     - No generate block encloses an existing instance. The macro is chosen by ``ifdef`` inside the
       history SRAM wrapper on ``FREEPORT_AZR_WIDE``, and the widths come from ``BINS`` and
       ``BIN_BITS`` of ``freeport_azr_pkg``.
     - The synthesized netlists of ``freeport_azr``, ``freeport_azr_eco`` and ``freeport_azr_fast``
       against the committed digest of release 1.7's (``make netlist-digest-check`` and its failure
       test, in ``make signoff``, last run in R48), and the final DEFs of the five released levels
       against R33's in the release run R40
   * - DR-32
     - high
     - The metal levels had no valid reference with the flag on. Sign-off overrides no parameter,
       the released levels must read bit 7 as 0, so the flag's default is off, and the metal levels,
       whose top is ``freeport_azr``, would be compared with an RTL whose bit 7 is 0, so
       ``equiv``, ``rtl`` and the CLIPPED bench runs fail. A flag-on wrapper top has another module
       name, which the final netlist does not contain.
     - The flag is the define ``FREEPORT_AZR_CLIPPED``, set by the design files of the metal levels
       and of the derivative. The RTL top stays ``freeport_azr`` at every level.
     - ``equiv``, ``rtl`` and the bench at both metal levels against the RTL with the define, in the
       release run R40
   * - DR-33
     - high
     - The read-path gate sat where it could not fail, and its fallback broke the outline. With
       ideal clocks at placement the 1024 x 32 read has about +0.29 ns, so a gate of +0.15 ns
       passes. The exposure is after the tree: capture registers 0.27 ns before their macro, as at
       the speed grade, leave +0.05 ns, and a macro tap 0.57 ns late leaves -0.24 ns. Sixteen
       512 x 32 banks (1,417,218 um2) would need 56.3% in the outline, or a die of about
       3.87 mm2, above the locked 3.64 mm2.
     - The organisation is fixed at eight 1024 x 32 banks before the outline. The tree clocks each
       bank's capture registers no earlier than its macro at the slow corner, which gives at least
       +0.25 ns on every bank's read after the tree.
     - The read-path report of each bank at placement, after the tree and at sign-off (macro clock,
       capture clock, clock to output, slack, capture lead), in the derivative's records. In
       ``make signoff`` it fails on a negative capture lead after the tree and on the final layout,
       and on a read below +0.25 ns after the tree, and its failure test on a macro clocked three
       buffers late
   * - DR-34
     - medium
     - The floorplan's arithmetic was short. With 40 um gaps and a 60 um west column the rows span
       1,846.56 um, the north-east corner is 434 um wide (about 150,000 um2), and the fabric logic of
       about 140,000 um2 would fill it to 93%. W0 and W1 (596 um wide) cannot stand east of the
       rows, and the farthest capture register is about 1,250 um from a mid-band tap selector, not
       900 um.
     - The rows start at the west keep-out with 20 um between neighbours (about 10 to 1,736 um),
       the AHB unit takes the corner (about 550 um) and the east strip below it, W0 and W1 stand in
       the band under the east banks, and the capture-to-selector path has a full cycle.
     - The floorplan check and the placed density map of the derivative, and the timing of the
       capture-to-selector paths at placement
   * - DR-35
     - medium
     - A wrapper top prefixed every name. ``freeport_azr_wide`` wrapping ``freeport_azr`` flattens to
       names under the wrapper's instance, so the crossing lists and the anchored path-class
       patterns match nothing, and the table and handshake crossings come out undeclared.
     - The RTL top stays ``freeport_azr``, and the views stage names the derivative's cell
       ``freeport_azr_wide`` in its hand-off views.
     - Sign-off ``cdc`` at the derivative with every crossing declared, and the cell name of every
       view checked by ``scripts/view_names.py`` in ``make signoff``, with its failure test on a GDS
       that keeps the layout's name

The reading also recomputed the outline (a core of about 2,290.56 x 1,527.12 um for 552,370 um2 of
cells) and the read budget (about +0.33 ns before the clock difference, by the speed grade's
method). These are estimates from reading.

Findings on revision B
----------------------

The plan's section on revision B, an all-layer functional ECO of both metal levels for release 1.6,
was read with the rest of the plan for faults in ordinary operation, at limits, at resets and mode
changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-36
     - high
     - The round gate after the clip select broke positive clipping. Bit 0 of ``sat16``'s output is
       one gate of the S6 bit 0, the select and the sign, so the only node after the select is its
       output. A tie at 32767.5 (weight 1.5 on one tap, input 21845) selects 0x7FFF, and clearing
       bit 0 there gives 0x7FFE. Every positive tie above 32767 does the same, while 0x8000 hides
       it.
     - The S6 register's bit 0 is ANDed with the inverse of the tie flag on the data input of
       ``sat16``, ahead of the clip select, never on its output.
     - The testbench's ties at 32767.5 and above and at -32767.5 and -32768.5 at revision B, and
       ``equiv`` and ``rtl`` on the final netlists of both revision B levels, in the release run
       R45
   * - DR-37
     - high
     - The locked start left no legal room for the new loads. Sign-off holds every net to the kit's
       fanout limit of eight, and the tree's leaves are full at eight, so a ninth sink fails
       ``electrical``, and a new leaf buffer fails ``[frozen] clock_tree`` unlisted. The patch loads
       24 S4 and 48 S5 register outputs and the STATUS select, and a driver resized for them
       overlaps its neighbour or moves, against no cell moved with fill the only exception.
     - Each new register joins a leaf of its own stage's gate with fewer than eight loads, chosen
       before the register is placed, and is placed among that leaf's pins, or joins a listed new
       leaf buffer. A resized cell keeps its origin and takes the fill beside it, or is listed as
       moved. Every exception (fill, new sinks, leaf buffers, moved cells) is listed with its
       reason.
     - Sign-off ``electrical`` and ``frozen`` at both revision B levels, with the change figures and
       the exception list in the release record of R45. Sign-off ``clocks`` at both levels in R47
       and R48, after R46 placed a new register 200 to 270 um from its leaf and failed the
       clock-pin slew
   * - DR-38
     - medium
     - The 130 MHz part kept the bias. The chip's high-PRF mode takes the speed grade or its metal
       level, so a gap-fill set of two 0.5 taps still gives +0.25 LSB in I and Q there, which the
       compressor integrates into the zero-Doppler spur, and REVISION reads 0. This is DR-30's shape
       for the rounding.
     - The same ECO is made on the metal speed grade's final layout as ``freeport_azr_revb_fast`` at
       7.69 ns, by the same script, with its own start digest, locked limits and the 55.4 mW goal.
     - Sign-off of ``freeport_azr_revb_fast`` in R44 and R45, and the revision B testbench at
       7.69 ns

The reading also checked and found sound the tie definition (bits 13 to 0 zero after the half), the
split between an S5 register for bits 1 and 0 and an S6 test of bits 13 to 2, their alignment with
the gated S5 and S6 clocks, the worked clip cases, that clearing bit 0 never changes CLIPPED, the
REVISION function, and that the define leaves the released levels' elaboration unchanged. It put
the round-to-output path at about +0.35 ns from the speed grade's records, power at about 1.15 mW
under the 48.2 mW goal, hold at about +0.060 ns, and about +0.09 ns left at ``hrdata[0]`` after one
more load on the STATUS select. These are estimates from reading.
