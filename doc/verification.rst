Verification
============

The block is verified against the Freeport-AZR interface document by a self-checking testbench and
a reference model, both written from that document and not from the RTL. The model is a
SystemVerilog package that computes each pulse's blind interval, the taps and gap code of each bin,
the weighted sum with rounding and saturation, and the line start rule. The bench drives both
clocks asynchronously, with a ``clk_fab`` phase that changes with the seed, and compares every
output sample, register read and response with the model.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it covers
   * - ``+test=workload``
     - 18 pulses at the shortest supported interval (1,040 cycles), two lines each, ``az_ready``
       high. Every sample is checked, ``rx_ready`` must never fall, and the run prints the output
       samples per 1,000 cycles within lines. It is also the activity run for power.
   * - ``+test=backpressure +seed=1``
     - ``az_ready`` random, then held low for 4,000 and 2,500 cycles while a load and readbacks are
       made (DR-7)
   * - ``+test=resets +seed=1``
     - Each reset alone in mid-traffic and both together at the minimum length of 128 ns, from a
       random start, the first access after each reset, WEIGHTS_VALID and the line start after a
       datapath reset (DR-10), a fabric reset while a line is held (DR-11), WLOAD and WREAD during
       a datapath reset
   * - ``+test=loadreset +seed=1``, ``+seed=2``
     - A datapath, fabric or combined reset at every half cycle of a weight load, then readback of
       the set (old or new, never a mixture) and finally of all 256 sets (DR-6, DR-9); the same after
       a finished load, in functional and scan mode. A WREAD and a WLOAD taken at each of the
       ``clk_fab`` edges 3 to 8 after a fabric reset alone, with the acknowledge toggle at 1 (see the
       acknowledge toggle defect below).
   * - ``+test=seqlen +seed=1``
     - Sequence lengths 1, 4, 6, 7 and 32 with two or more blind candidates, and BLIND_COUNT read
       back against the model (DR-4). At each restart BLIND_COUNT is read in every ``clk_fab``
       cycle after the write that sets RUN (see the clear of BLIND_COUNT below).
   * - ``+test=windows +seed=1``
     - Every newest value, both grow sides, every centre, ties on both sides, blind candidates on
       each side of the window (DR-1, DR-12)
   * - ``+test=start +seed=1``
     - RUN start and the seventh complete pulse, a datapath reset in mid-line, RUN falling in
       mid-line, a one-cycle RUN pulse, restart with a new table, cut pulses, extra beats and
       out-of-range ``rx_pulse`` (DR-5, DR-8)
   * - ``+test=intervals +seed=1``
     - Pulse intervals from 3,000 cycles down to 1,040, and pulse P+2 offered around the cycle in
       which the last read of P's lines issues (DR-2)
   * - ``+test=ahb +seed=1``
     - AHB-Lite wait states from other slaves, back-to-back transfers, every size and misalignment,
       every ERROR case with its two-cycle response
   * - ``+test=saturation +seed=1``
     - BLIND_COUNT up to and past 65,535. Sequence length 2 and a blanking of 500 bins make 506
       samples of every line count. After 128 lines the count must read 64,768. Eight more lines
       pass the limit while the count is read every 16 ``clk_fab`` cycles, and no read may fall
       below the one before. The count must then read 65,535, hold it while RUN is low, and clear
       when RUN rises.
   * - ``+test=windows +seed=2 +power_on_reset +verilator+rand+reset+0``
     - The windows run from a zero start in every kind of run (see below), with both resets asserted
       before the first clock edge

In sign-off of run R14 (commit 0a9792b) all twelve runs pass, coverage is 99.7% of lines and 99.6%
of branches, 28 of 30 mutants over all modules and 19 of 20 in control logic are caught, and the
workload gives 1,000 samples per 1,000 cycles within lines. The lines not reached are the
grow-newer branch of the tap window for a side bit of 1 (``rtl/tap_selector.sv``), which the
sequencer no longer passes on with six taps. The twelve runs take 4 to 7 s of simulation together,
depending on the machine's load, and the saturation run is the longest at about 1 s.

The bench runs at the period of ``design.json`` (8.51 ns) at every level, since its checks count
cycles. For the speed grade's power the sign-off configuration runs the workload with
``+period_ns=7.69``, so its activity is that of 130 MHz. That run also gave 1,000 samples per 1,000
cycles (R24).

Start state
-----------

Sign-off builds the bench with ``--x-initial unique``, so the registers without reset, the SRAM
contents and the bench's uninitialized variables take their start values from Verilator's
``+verilator+rand+reset`` option (0 for zeros, 1 for all ones, 2 for random values). The bench runs
give none and start from zeros. The mutant runs put ``+verilator+rand+reset+1`` ahead of each run's
plusargs and start from all ones, so a mutant that changes only a value that the RTL always writes
as ones into an unreset register passes every one of them. The zero-start run gives
``+verilator+rand+reset+0`` after sign-off's option, and Verilator takes the last one given, so it
starts from zeros in the mutant runs too. Any constant that the RTL writes then differs in some bit
from the start of either the all-ones or the zero-start runs. The windows run prints the start
state that the ports show (WDATA0, INTERVAL[0], WLOAD and the read-back of a set that was never
loaded). In the mutant runs it reads all ones in ``+seed=1`` and zeros in the zero-start run.

A random start (``+verilator+rand+reset+2``) was tried first. On the RTL before commit ddbf412 it
caught the ``ahead`` mutant (see below) with 2 of 8 Verilator seeds, and the zero start caught it
every time.

The RTL assertions act on the state of the reset synchronizers, which is undefined from a random
start. With the clocks running and both resets high, as in the other runs, they fail at the first
``clk_dsp`` edge from a random or all-ones start. ``+power_on_reset`` therefore asserts both resets
0.1 ns after the start, before any clock edge, and holds them for 128 ns and at least one
``clk_fab`` cycle more with both clocks running. The run then continues as every other run does.
The zero-start run uses it, so that its start option can be changed freely, and it is the only run
whose first reset comes before the first clock edge. No check of the bench is active until its
first reset.

Clear of BLIND_COUNT
--------------------

The interface document states that a read within three ``clk_fab`` cycles of the clear of
BLIND_COUNT at RUN rising can return a mixed value, and it does not define that value. It also
does not state in which cycle after the write of RUN the datapath clears the count. The bench
therefore reads BLIND_COUNT in each of the 16 ``clk_fab`` cycles after that write and judges only
what the document fixes: every read is OKAY with bits 31:16 at 0, reads give the old count until
the first one that differs, every read from three cycles after that one gives 0, and so does the
last read. The values inside the window are printed and not judged. In RTL simulation every bit of
the synchronizer moves on the same edge, so no mixed value is seen there. The runs showed the old
count in the first three or four reads and 0 from then on, from old counts of 462, 619, 1,252,
1,264 and 65,535.

Surviving mutants
-----------------

The draw of mutants follows the RTL text. On the RTL of commit 7b1216a, 28 of 30 mutants over all
modules and 19 of 20 in control logic are caught. The three survivors are equivalent at the ports:
no input sequence that the interface document allows makes an output differ, so no run can catch
them. Sign-off does not prove them equivalent, because each argument rests on the states that the
design can reach or on the interface's rules for table writes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no test catches it
   * - ``u_weights.sram_ren`` stuck at 1 (weight store)
     - In the kit's functional model of the SRAM, ``A_REN`` acts only with ``A_MEN`` at 1, so
       ``A_DOUT`` holds in idle cycles as before. In a write cycle with ``A_REN`` at 1 the model
       writes through, and ``A_DOUT`` shows the written word instead of the last word read. That
       word stays until the next read replaces it. The capture registers behind both macros are
       clocked only at the edge after a read of the macros, so they never take it. The
       model's timing checks are conditioned on ``A_MEN`` and do not change either.
   * - ``u_writer.bin_count`` never reset (pulse writer)
     - The count is read only through the beat, surplus and cut decodes, which all require
       ``pulse_seen``, and through the write address, which the history banks use only with a
       write enable that needs a beat or a pulse start. ``pulse_seen`` is reset, cleared while RUN
       is 0, and set only by a pulse start, which loads the count with 1 in the same cycle. A value
       kept through a reset is therefore never read.
   * - ``run && pulse_start`` stuck at 1 as the load condition of ``u_mask.threshold`` (blind mask)
     - The register then follows DELAY minus BLANK in every cycle. It is compared only while
       ``busy`` is set, which happens at a pulse start, when both versions load the same value, and
       ``busy`` clears while the datapath sees RUN at 0. DELAY and BLANK can change only while the
       datapath sees RUN at 0: a table write gets ERROR while RUN is 1, IDLE is 0 or TABLES_READY is
       0, IDLE needs the datapath to have seen RUN low, and the clear after a fabric reset waits
       for IDLE.

Before commit ddbf412 the draw held a constant address bit of the ``ahead`` table in the tap
selector, which left only ``ahead[0][0]`` unwritten. It survived because the mutant runs started
from all ones, the value that the RTL always writes there. The zero-start run catches it on that
RTL, which then gives 29 of 30 and 20 of 20.

The patched bench
-----------------

The metal levels carry CLIPPED, so they are judged with the patched RTL, model and bench that make
applies to copies (``make clip-sources``). The bench patch was written from the interface document
alone. It keeps every check of the twelve runs and adds the CLIPPED cases to three of them, so the
run list is unchanged. The model keeps CLIPPED beside PULSE_ERROR and FRAME_ERROR, sets it at each
output beat whose rounded I or Q lies outside the 16-bit range, and clears it with the datapath on
a datapath reset and when RUN rises. Wherever the bench compares PULSE_ERROR and FRAME_ERROR, after
a drain and eight ``clk_fab`` cycles, it compares bit 7 too.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - CLIPPED cases
   * - ``+test=saturation +seed=1``
     - Weights {16384, 1, 0, 0, 0, 0} with no blind bin, so that the rounded value is
       floor((16384 a + b + 8192) / 16384). A full line whose every I and Q rounds to exactly 32767
       or -32768, at both ends of the rounding step, leaves CLIPPED at 0. Full-scale pulses whose
       lines never start (WEIGHTS_VALID at 0) leave it at 0. One clipped sample each of I at 32768
       and at -32769 and of Q at 32768 and at -32769 sets it. Writes of ones and zeros to bit 7 are
       ignored, CLIPPED holds while RUN is low, and each RUN rise clears it. Nine RUN fall-and-rise
       trials within one line put RUN rising two cycles before, one cycle before, in the same
       cycle as and after a clipped sample.
   * - ``+test=resets +seed=1``
     - The weights clip the lines, so CLIPPED is 1 before each reset. A datapath reset alone in
       mid-line, with STATUS read from the first cycle after its release, and a read during the
       reset, give 0. A fabric reset alone, with a read presented in the first cycle after its
       release: the read completes with 0, and CLIPPED is back by the fourth read (it came back at
       the second) and never falls again. Both resets together at the minimum length, from the
       power-up start and with CLIPPED set, give 0.
   * - ``+test=backpressure +seed=1``
     - A long run whose samples never clip while a full-scale set is loaded and read back in free
       cycles: CLIPPED must stay 0.

The bench takes RUN rising in the datapath at the cycle after the second ``clk_dsp`` edge after the
``clk_fab`` edge that completes the write (Freeport-AZR interface, section Tables). With that
timing, a design in which the clear wins over the set fails the same-cycle trials. On the frozen
RTL, where bit 7 reads 0, seven of the twelve runs fail on a CLIPPED check.

In ``make clip-test`` of R32 the twelve runs pass on the patched RTL, and coverage is 99.70% of
lines and 99.63% of branches, with the two lines of the tap selector that the frozen bench leaves
too. Mutants: 28 of 30 over all
modules and 19 of 20 in control logic are caught, and the default draw has no mutant in the new
logic. Extra draws with seeds 2 to 19 put four mutants into it (``u_sync_clipped.stage1`` stuck at
1 twice and at 0, ``u_mac.clip_q`` stuck at 1), and all four were caught.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it does
   * - ``scripts/xcheck.sh``
     - Four-state reset simulation of the RTL and of the synthesized netlist in Icarus Verilog,
       from an all-unknown start, with both release orders and release gaps from 0 to 1,000 ns and
       the tables unwritten (DR-5, DR-8). No control output and no defined bit of CTRL or STATUS may
       be unknown after reset. Fails on a skipped or 1 ns reset. See below.
   * - ``scripts/scan_flush.sh``
     - Shifts a pattern through every scan chain of the final netlist and checks each chain's
       length and contents at ``scan_out``. Fails on a netlist with two scan inputs exchanged.
   * - ``scripts/check_floorplan.tcl``
     - Utilization, keep-outs, pin sides, macro orientation, capture-register distance to its pins,
       routing layers and scan flops of the placed design. Fails on a bank turned the wrong way up.
   * - ``scripts/clock_report.tcl``
     - ``clk_dsp`` insertion delay and skew over every sink at each corner, one corner per session,
       against the specification's limits. Fails on a skew limit of 10 ps and on an insertion limit
       of 100 ps. ``clk_fab`` is measured the same way and reported without a limit.
   * - ``scripts/hold_share.tcl``
     - Hold-buffer area as a share of the cell area
   * - ``scripts/tm2_spacing.py``
     - Spacing of TopMetal2 lines in the final GDS where one of them is wider than 5 um and they run
       side by side for more than 50 um (at least 5 um, the kit's TM2.bR). The block draws no
       TopMetal2, so the check finds no shape there. Fails on two 6 um lines 3 um apart.
   * - ``eco/check_eco.tcl``
     - Banned instances in the ECO database (none may remain) and the instances that were added,
       removed or resized beyond one-for-one swaps of banned cells, as a share of the frozen
       database's (at most 8%). Fails on the frozen layout and on a limit of 0.01%. At the speed
       grade it counts banned instances alone (``COMPARE=0``), and fails on the frozen layout.
   * - ``eco/check_floorplan.tcl``
     - The floorplan and power grid of the ECO database against the frozen database, exactly in
       database units: position and orientation of the ten macros, every row with its site, origin,
       orientation and site count, the macro halos, the placement blockages and every wire and via
       of the VDD and VSS special nets. Fails on a history bank moved by one site and on a layout
       with one Metal5 strap removed. The speed grade's database is compared the same way.
   * - ``scripts/compare_lef.py``
     - Outline, pins and obstructions of each level's abstract LEF against another build's, with
       the blocks compared as sets (``make views-compare BASE_VIEWS=...``). Fails on a copy with
       ``az_valid`` moved by one track.
   * - ``scripts/read_path_report.tcl``
     - A report, not a check: the worst read path out of each macro at the slow corner, split into
       the macro's clock arrival, its clock-to-output, the wire, the capture clock and the rest of
       the required time (setup and uncertainty less the reconvergence credit).
   * - ``scripts/path_classes.tcl``
     - A report, not a check: the worst setup or hold path of each path class (history read, writer
       to banks, channel transit, multiply and adder stages, ports, crossings and the rest).
   * - ``scripts/spare_report.tcl``
     - The spare field of a database against its plan, which it derives from the floorplan as the
       placement stage does: every spare's master, place, orientation and FIRM status, and each pin.
       Gate inputs and diodes must be on their cluster's ties and gate outputs open. A spare
       register's D and reset must be on its ties, its scan enable on ``scan_en``, its clock on its
       group's gated branch, its scan input and output on chain nets of its domain (buffers allowed
       on all four), and each clock gate on its domain's tree. Reports the field's cells and area by
       master, its share of logic cells, cell area and workload power, and the distance (x plus y)
       from every register to the middle of its nearest cluster, at most 200 um outside the bank
       array. Runs on the placed layouts in CI and on the final layout of every level. Fails on a
       copy with one spare moved by four sites and one spare output driving another spare. At the
       metal levels it takes the fix's used cells from ``eco/clip/spares_used.txt``: these are
       judged for their place, master and orientation, and every tie's load is listed against the
       fanout limit of eight.
   * - ``scripts/load_margin.tcl``
     - Load of every output at the slow corner on sign-off's extraction, against 90% of its
       driver's Liberty limit, on the final layout of every level after its sign-off run. Fails on
       the frozen layout with a margin of 50%.
   * - ``scripts/base_digest.tcl``
     - The base layers of a layout (every instance with its master, origin and orientation,
       fillers, taps, ties, diodes and macros included) against a committed digest: a SHA-256 of
       each placement row, counts of instances and masters, and a small lookup table that names a
       few changed cells. The metal levels' starts are checked against release 1.3's digests of
       the ECO level and the speed grade before the fix, and the stage stops on a difference.
       Fails on a copy with one cell moved by one site, and names that cell.
   * - ``eco/check_kit.tcl``
     - The restricted kit of the kit update against the installed one: no banned cell left, every
       other cell kept, capacitance 1.12 times and resistance unchanged on every routing layer.
       Fails on a kit with ``sg13g2_buf_1`` put back, or one layer left unscaled.

Four-state reset simulation
---------------------------

``scripts/xcheck.sh`` simulates the RTL, or with ``--netlist`` a gate-level netlist, in Icarus
Verilog with every register and SRAM word unknown at the start. ``make xcheck`` runs the RTL and
then the synthesized netlist (``1_synth.v``), which is simulated at zero delay with the kit's
standard-cell and SRAM models. The scan inputs are held at 0 as in functional mode. The RTL runs
take about 16 s and the netlist runs about 30 s, four at a time.

Each run applies both resets at the minimum length of 128 ns. The second reset is asserted a
release gap after the first, so the gap separates both the assertions and the releases. The checks
are armed 48 ns into the second reset, the time a reset copy needs to reach the other domain. From
then on ``rx_ready``, ``az_valid``, ``az_sol``, ``hreadyout`` and ``hresp`` are checked at every
falling edge of their clock (and ``scan_out`` at RTL), and ``rx_ready`` and ``hreadyout`` must be
high by the third edge after their reset. The first AHB transfer reads STATUS while the first range
beat waits for ``rx_ready``. Every register with a reset value is then read, CTRL and STATUS
included, and every defined bit must be known. The run continues with table writes, weight loads
and readbacks, lines with back-pressure, a datapath reset within a line and a fabric reset within a
pulse.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Runs
     - Release gap
     - RTL
     - Netlist
   * - ``together_0``
     - 0
     - Pass
     - Pass
   * - ``dsp_then_fab_16``, ``_48``, ``_128``, ``fab_then_dsp_16``, ``_48``, ``_128``
     - 1, 3 and 8 ``clk_fab`` periods
     - Pass
     - Pass
   * - ``dsp_then_fab_1000``
     - 1,000 ns
     - Pass
     - Pass since the fix below. Before it, LOAD_BUSY was unknown after the first WLOAD (defect)
   * - ``fab_then_dsp_1000``
     - 1,000 ns
     - Pass
     - Pass with TABLES_READY excluded (pessimism)

The netlist results hold for the synthesis of the frozen RTL and for that of commit ddbf412, and the
instance names below are those of the latter. They change with every synthesis. With gaps up to
8 ``clk_fab`` periods the second reset is asserted before the first domain leaves reset, so neither
domain runs beside an unreset one. In a sweep of the frozen netlist at one ``clk_fab`` phase, gaps
of up to 192 ns (datapath first) and 160 ns (fabric first) also passed, and the two unknowns below
appeared from 224 ns and 176 ns. The RTL is X-optimistic and shows neither of them.

``make xcheck-test`` gives the script two bad inputs, and each run must fail. With the datapath
never reset, ``together_0`` must fail on the RTL and on the netlist. With both resets 1 ns long, the
RTL runs must fail. They fail in the first weight load, where LOAD_BUSY never falls and the WREAD
that follows gets ERROR.

Acknowledge toggle after a fabric reset (defect)
""""""""""""""""""""""""""""""""""""""""""""""""

With ``rst_dsp_n`` released first, the datapath samples the request toggle of the unreset fabric
side, takes a request that is unknown, and its acknowledge toggle ``u_weights.acknowledge`` becomes
unknown. A fabric reset does not clear that register, and its flop keeps the unknown through its
own toggle loop (``_57785_``, ``sg13g2_xnor2_1``). After the fabric reset the unknown passes the
synchronizer into ``ack_delayed`` and ``ack_taken``. At the first WLOAD, LOAD_BUSY takes its next
value from their comparison (``_48910_``, ``sg13g2_xnor2_1``) and stays unknown.

In hardware the acknowledge toggle has a definite value, but a fabric reset clears the fabric end
of the handshake (the synchronizer, ``ack_delayed`` and ``ack_taken``) and not the datapath end.
When the toggle is at 1, the fabric side sees a change five ``clk_fab`` edges after ``rst_fab_n``
rises and takes it as an acknowledge if LOAD_BUSY is set by then. That is the case for a WLOAD or
WREAD accepted at the third or fourth edge, the first two at which ``hreadyout`` is high. LOAD_BUSY
then falls before the set is written, and after a WREAD, READ_DONE is set with the previous
read-back set. The toggle is at 1 after the power-up sequence above and, with a fabric reset alone,
after any odd number of loads and readbacks since the last datapath reset. A directed RTL
simulation loaded sets 0 and 1, read back set 0, applied a fabric reset of 128 ns and then
presented a WREAD of set 1. Presented 0 to 3 ``clk_fab`` edges after the release it gave READ_DONE
with the words of set 0, and from 4 edges on it gave set 1. Before the check below was added, the
runs workload, backpressure, resets, loadreset (seeds 1 and 2), seqlen, windows, start, intervals
and ahb all passed on that RTL.

The loadreset runs end with this sequence. Each repetition starts with a datapath reset, loads
sets 0 and 1, reads back set 0 and applies a fabric reset alone of 128 ns. A WREAD of set 1 is then
taken at the third ``clk_fab`` edge after the release (the first with ``hreadyout`` high) or at one
of the five edges after it, and READ_DONE must come with the words of set 1. A WLOAD of set 1 is
taken at the same edges, followed at once by three reads of STATUS that must all show LOAD_BUSY,
and a readback must then give the new words. The request and the acknowledge each pass a two-stage
synchronizer and the datapath writes the set in between, so LOAD_BUSY cannot fall within three
``clk_fab`` cycles. The fixed RTL keeps it high for about six.

With the ``weight_store`` of commit 98fd08b in a copy of the RTL, both loadreset runs fail at the
first repetition. With seed 1:

.. code-block:: text

   BENCH FAIL WREAD of set 1 at clk_fab edge 3 after a fabric reset: set 1 reads back
   -2355 25862 10694 13669 15655 27339, expected -23820 -19595 -31666 -25720 18058 -23811
   (loadreset, cycle 39811, 338795000)

The words read back are those of set 0. With the first repetition moved to edge 4, both runs fail
in the same way, and with the first at edge 5 they pass. With the WREAD repetitions left out, the WLOAD at edge 3 fails in both
runs with ``LOAD_BUSY low in read 3 after it (STATUS 0x01)``. Without the STATUS reads the readback
after that WLOAD failed only with seed 1, because with seed 2 the WREAD was taken after the
datapath's own acknowledge had reached the fabric side.

The fix is in ``weight_store``: the acknowledge toggle is cleared while the fabric reset copy is
low, so that both ends start from 0 after a fabric reset as they do after a datapath reset.

.. code-block:: systemverilog

   if (!fabric_rst_n) begin
       acknowledge <= 1'b0;
   end else if (((load_issue && !hold_op) || readback_s2) && !orphan) begin
       acknowledge <= !acknowledge;
   end

The copy is low within three ``clk_dsp`` cycles after ``rst_fab_n`` falls, and the fabric side
first samples the toggle at the third ``clk_fab`` edge after ``rst_fab_n`` rises, so the cleared
value is always the one it sees first. With this change the directed simulation gives set 1 at
every delay, and the testbench runs pass. With the fix in the RTL, ``make xcheck`` passes all nine
runs on the RTL and on its synthesized netlist (TABLES_READY excluded in one run, below).

TABLES_READY after an unreset datapath (pessimism)
""""""""""""""""""""""""""""""""""""""""""""""""""

With ``rst_fab_n`` released first, ``u_crossings.u_sync_active`` samples ``active`` of the unreset
line sequencer, IDLE is unknown, and so is the clear of the tables, which sets ``tables_ready``
unknown. After the datapath reset, IDLE is 1, LOAD_BUSY is 0 and no write is accepted, yet the flop
stays unknown.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Netlist
   * - Register
     - ``u_regfile.tables_ready$_DFFE_PN0P_`` (``sg13g2_dfrbpq_1``), D from ``_57493_``
   * - Gate
     - ``_57493_`` (``sg13g2_nand2_1``)
   * - Input A
     - ``_24121_``, the inverted clear: ``_59721_`` (``sg13g2_nand2_1``) of the no-write term
       ``_32414_`` and of ``_59720_`` (``sg13g2_nor3_1`` of LOAD_BUSY, TABLES_READY and the
       inverted IDLE), through the buffers ``_59722_``, ``_49982_`` and ``_49983_``
   * - Input B
     - ``_32389_``, the inverted TABLES_READY (``_59694_``, ``sg13g2_inv_1``)

The gate forms the clear OR TABLES_READY. With IDLE at 1, LOAD_BUSY at 0 and no write accepted,
input A equals TABLES_READY and input B is its inverse, so one input is always 0 and D is 1. The
NAND sees two unknowns because TABLES_READY reaches it on two paths. In hardware the register is
therefore 1 from the first ``clk_fab`` edge at which IDLE is seen after the datapath reset. The clear
may also happen earlier, on a false IDLE from the unreset datapath, and that is harmless because RUN
is 0 after the fabric reset and the datapath is reset afterwards. The same unknown clear enables the
clock gates of DELAY, BLANK, SEQLEN and the schedule counts, which therefore stay unknown in
simulation, although in hardware they are cleared in either case. A netlist with the set condition
written without TABLES_READY showed TABLES_READY known and the schedule counts still unknown.

``fab_then_dsp_1000`` therefore judges STATUS without TABLES_READY, names the exclusion in its log,
judges no cleared table field, and ends after the first weight load and readback. It fails if the
excluded bit is known in every STATUS read, so the exclusion goes when its cause does. Other runs
exclude nothing.

Known weaknesses
----------------

* The timer holds the output of an ``sg13g2_slgcp_1`` at 0 when its enable is tied low, even with
  its test enable at 1, so it would leave the spare registers without a clock in the shift mode.
  The constraints of both modes take the spare gates' enables as 1 (Freeport-AZR specification,
  section Spare cells), so the spare registers and their chain links are timed as clocked in both
  modes. In function they get no clock, so their functional checks are stricter than needed. The
  scan flush passes through every spare register.

* The four-state simulation is X-optimistic at RTL (an unknown condition takes the else branch),
  and it passes the two long-gap runs that show unknowns on the netlist. The netlist runs are at
  zero delay on the synthesized netlist, so they cover neither the clock tree nor scan stitching.
* In ``fab_then_dsp_1000`` on the netlist, TABLES_READY and the cleared tables are not judged, and
  the table, line and mid-traffic reset parts of the run are skipped.
* The four-state simulation takes ``mac_array`` through Yosys, because Icarus rejects one of its
  variable part-selects, so that module is not simulated from its source there.
* The scan flush checks connectivity at zero delay. It does not check the order of flops within a
  chain or the shift timing.
* The value of BLIND_COUNT within three ``clk_fab`` cycles of its clear is left open by the
  interface document, so the bench does not judge it, and RTL simulation shows no mixed value.
  From 65,535 the clear changes one bit of the Gray code.
* Every run except the zero-start one starts with both resets high while the clocks run. From a
  random or all-ones start the RTL assertions fail at the first ``clk_dsp`` edge in those runs,
  before any reset, so they pass only from the zero start of the bench runs. The mutant and
  gate-level runs read no assertions.
* In the bench runs every run starts from zeros, the zero-start run included, so its start
  differs from the others' only in the mutant runs. No run starts from random values.
* The gate-level runs were not made with the zero-start run. If sign-off puts its start options
  ahead of the run's plusargs there as in the mutant runs, the run's own option wins and its four
  gate-level runs all start from zeros.
* The latency of 7 cycles is checked by an assertion in the RTL, since it is not visible at the
  ports.
* Up to R8 the comparison of the final netlist with the RTL did not prove 100 registers that
  synthesis merged or removed (then listed under ``[[retimed]]``) or what they fed: 80 of 17,690
  compare points rested on 20,000 random cycles. The redundant state left the RTL at commit ddbf412
  (Freeport-AZR specification, section RTL freeze), and on the synthesized netlist of that commit
  the comparison proved every point. Twelve registers of the latency assertion in the top module
  exist only in simulation and are not compared.
