Verification
============

The block is verified against the Freeport-AZR interface document by a self-checking testbench and
a reference model, both written from that document and not from the RTL. The model is a
SystemVerilog package that computes each pulse's blind interval, the taps and gap code of each bin,
the weighted sum with rounding and saturation, and the line start rule, with WEIGHTS_VALID judged
when the line sequencer takes a pulse. The bench drives both
clocks asynchronously, with a ``clk_fab`` phase that changes with the seed, and compares every
output sample, register read and response with the model.

Model and bench take the defines of the level's design file, as the RTL does (Freeport-AZR
specification, sections Wide derivative and Revision B). ``FREEPORT_AZR_CLIPPED`` adds the CLIPPED
cases (see CLIPPED cases below), ``FREEPORT_AZR_WIDE`` sets the bin count ``N`` of the model to
1,024 and adds the derivative's own cases, and ``FREEPORT_AZR_REVB`` rounds ties to even in the
model and adds the revision B cases (see Revision B cases below). The four design files keep one
run list of twelve entries, the most that sign-off allows.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it covers
   * - ``+test=workload``
     - 18 pulses at the shortest supported interval (``2N + 16`` cycles), two lines each,
       ``az_ready`` high. Every sample is checked, ``rx_ready`` must never fall, and the run prints
       the output samples per 1,000 cycles within lines. It is also the activity run for power.
   * - ``+test=backpressure +seed=1``
     - ``az_ready`` random, then held low for 4,000 and 2,500 cycles while a load and readbacks are
       made (DR-7)
   * - ``+test=resets +seed=1``
     - Each reset alone in mid-traffic and both together at the minimum length of 128 ns, from a
       random start, the first access after each reset, WEIGHTS_VALID and the line start after a
       datapath reset (DR-10), a fabric reset while a line is held (DR-11), WLOAD and WREAD during
       a datapath reset, and CTRL written while the fabric sees a datapath reset (see CTRL written
       in a datapath reset)
   * - ``+test=loadreset +seed=1``, ``+seed=2 +period_ns=7.69``
     - A datapath, fabric or combined reset at every half cycle of a weight load, then readback of
       the set (old or new, never a mixture) and finally of all 256 sets (DR-6, DR-9); the same after
       a finished load, in functional and scan mode. A WREAD and a WLOAD taken at each of the
       ``clk_fab`` edges 3 to 8 after a fabric reset alone, with the acknowledge toggle at 1 (see the
       acknowledge toggle defect below). A WREAD behind a readback orphaned by a fabric reset, with
       ten ``az_ready`` stalls (see Orphaned readback). Seed 2 runs ``clk_dsp`` at 7.69 ns.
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
       out-of-range ``rx_pulse`` (DR-5, DR-8). WEIGHTS_VALID changed while a complete pulse waits
       behind held lines (see Pulse taken behind held lines).
   * - ``+test=intervals +seed=1``
     - Pulse intervals from 3,000 cycles down to the shortest supported one, and pulse P+2 offered
       around the cycle in which the last read of P's lines issues (DR-2)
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

The bench runs at the period of ``design.json`` (8.51 ns) at every level, since its checks count
cycles. The one exception is the second loadreset run, which gives ``+period_ns=7.69`` ahead of
the period that sign-off adds last. ``$value$plusargs`` takes the first match, so that run prints
``clk_dsp 7.690 ns``, and sign-off's clock check lists 7.69 ns among the periods applied. For the
speed grade's power the sign-off configuration runs the workload with ``+period_ns=7.69``, so its
activity is that of 130 MHz. That run also gave 1,000 samples per 1,000 cycles (R24).

Runs at 1,024 bins
""""""""""""""""""

At the wide derivative every run keeps its cases, seeds and checks, and the spans and bin positions
follow ``N``. The shortest supported interval is 2,064 cycles, back-to-back pulses come every 1,024
cycles, and the offsets and blanking lengths of the tables, the bin windows of the waits, the
intervals of the intervals run and the time limits are doubled. The resets in mid-line fall 162 to
362 bins before the end of the line, so above bin 512 at 1,024 bins, and the line still held after
a fabric reset is as long as at 512 bins. In the saturation run the bounds double (blanking 1,000
bins), 1,012 samples of every line count, and the count must read 64,768 after 64 lines and pass
the limit within four more. The CLIPPED cases put their single clipped samples at bins 0, 200, 813
and 1,023, and the nine RUN-rise trials between bins 552 and 979.

The derivative adds these cases to the runs of the list, so that it keeps twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Cases at 1,024 bins
   * - every run
     - For line 0 of each pulse whose start is timed from the pulse alone, with ``az_ready`` high,
       the beat of bin 1,023 bounds the latency of its read from above: the read comes no earlier
       than 1,027 edges after bin 1,023 of the pulse, and the beat no later than 10 edges after the
       read (latency at most 9). The workload must time at least one line.
   * - ``+test=workload``
     - Shortest interval of 2,064 cycles with two lines per pulse and ``az_ready`` high, ``rx_ready``
       never low, and the figure ``samples_per_kcycle`` at least 1,000
   * - ``+test=backpressure +seed=1``
     - While lines run with ``az_ready`` random, 1,200 writes to WREAD back to back, each naming the
       next of the 16 sets of the run's phases, with every refused write retried at once. A readback
       is then accepted in the first or second cycle after LOAD_BUSY falls, and its acknowledge
       comes at any phase of ``clk_fab`` because the free cycles follow the lines. LOAD_BUSY falls
       no earlier than the fourth ``clk_fab`` edge after the acknowledge, so no write may be
       accepted within four ``clk_fab`` cycles of the last accepted one. RDATA must then hold the
       set of the last one, with READ_DONE set.
   * - ``+test=resets +seed=1``
     - A fabric reset alone and both resets together while line 1 is between bins 662 and 862 and
       the next pulse is written above bin 512, with ten STATUS reads presented in the reset, the
       first of which completes in the first cycle the slave answers. In every series of STATUS reads
       after a reset, nothing is pending, PULSE_ERROR and FRAME_ERROR equal the model's once the
       synchronizers have settled, the first access after a fabric reset gives the reset values, and
       after a datapath reset alone DSP_RESET and TABLES_READY are 1 and IDLE is 0 under RUN. A load
       taken in mid-line, which waits for the free cycle after the line, then a fabric reset and a
       load staged after it: the taken set must be written with its own words, and the second load
       must complete after it.
   * - ``+test=start +seed=1``
     - Each from a RUN rise that clears FRAME_ERROR: a pulse cut after bin 1,000, a pulse cut one
       beat short (after bin 1,022), and 1,100 beats after bin 1,023. FRAME_ERROR must be 0 before
       and 1 after each case. The lines of the pulse with surplus beats, and of the two pulses after
       it, read its slot while and after those beats arrive.
   * - ``+test=windows +seed=1``, ``+seed=2``
     - Blind intervals from above bin 512 (520 to 669), ending at bin 1,023 exactly (874), clamped
       at 1,024 (900 and 980), the last bin alone (1,023), past the end (1,024 and 1,100), and one
       set by the second transmit (940). A position on the boundary of the transmit rule,
       ``C_1 + B = D`` with a blanking of 150 and ``C_1 + B = D + 1`` with 151, so that an error of
       one in ``D - B`` moves its interval. Each kind must meet a checked line.
   * - ``+test=intervals +seed=1``
     - A held pulse start followed at once by the next one, so that the second start waits in the
       input skid register and cuts a pulse of one beat. The second pulse is at the last position of
       a sequence of 11, where a wrong position bit reads as out of range. The run fails if no start
       is seen to fill the skid register (``rx_ready`` low after the edge that takes it). Then, with
       no line running, a pulse whose lines start, a pulse of one beat right after its last bin and
       the next start right after that. The third start comes while the lines wait to begin, and it
       must be held until they have issued their last read, because it overwrites the slot of their
       oldest candidate (a tap, since newest is 1). The run fails unless that hold is timed against
       the last line.
   * - ``+test=ahb +seed=1``
     - Every writable register written in address order and then in reverse order, with all of them
       read back after each pass, so that a write decoded at a second address shows.
   * - ``+test=saturation +seed=1``
     - BLIND_COUNT saturating at 65,535 after 64 lines of 1,012 counted samples. Then 16 lines of
       samples over the full 16-bit range with no blind bin and newest 0, each phase's set holding
       two weights of magnitude 16,384 to 32,767 and of random sign, and four zeros. The pairs of
       taps are (0, 1), (2, 3), (4, 5), (1, 2), (3, 4), (5, 0), (0, 2) and (1, 3). Saturation hides
       an error in the upper bits of a sum, and with two taps about half of the samples stay in
       range.
   * - model checks
     - Blind intervals above bin 512, clamped at 1,024, and past the last bin

Results
"""""""

Each level's bench, coverage and mutants were run by sign-off in R35 with the command
``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 6``, and the wide derivative's
again in R36 with its new cases.

.. list-table::
   :header-rows: 1
   :widths: 24 20 10 14 16 16

   * - Configuration
     - Run
     - Runs
     - Lines, branches
     - Mutants all, control
     - Simulation
   * - ``signoff/freeport_azr.toml``
     - R35
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 6.2 s
   * - ``signoff/freeport_azr_metal_eco.toml``
     - R35
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 5.3 s
   * - ``signoff/freeport_azr_wide.toml``
     - R36
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 14.4 s

Revision B's configuration was then run, and the three above again with the present model and
bench, by ``signoff run CONFIG --only lock,design,bench,coverage,mutants --out
build/bench-s21/FOLDER -j 4``. The three released levels give the coverage, the mutant verdicts
and the survivors of R35 and R36, and each of their runs has the cycle count of the table below.
Their gate-level runs with the present bench pass as well (``--only lock,design,bench,gatesim``,
folders ``frozen-gatesim``, ``clipped-gatesim`` and ``wide-gatesim``, 24 of 24 items each).

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 14 18 16

   * - Configuration
     - Folder
     - Runs
     - Lines, branches
     - Mutants all, control
     - Simulation
   * - ``signoff/freeport_azr_revb.toml``
     - ``revb``
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 6.6 s
   * - ``signoff/freeport_azr.toml``
     - ``frozen``
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 3.9 s
   * - ``signoff/freeport_azr_metal_eco.toml``
     - ``clipped``
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 4.4 s
   * - ``signoff/freeport_azr_wide.toml``
     - ``wide``
     - 12 of 12
     - 99.70%, 99.63%
     - 28 of 30, 19 of 20
     - 9.3 s

The readbacks behind a taken load were added to the resets run at revision B after these runs.
With them revision B's configuration gives the same results in ``build/signoff-revb-test-s22``
(12 of 12 runs, 99.70% and 99.63%, 28 of 30 and 19 of 20 in the default draw, 7.4 s), and the
comparison with release 1.5 at the three released define sets still finds every run equal
(``make bench-compare``, 36 of 36 runs).

The workload gives 1,000 samples per 1,000 cycles within lines at every level, and at 1,024
bins the latency bound of bin 1,023 is 7 cycles in every timed line (12 of them in the workload).
The lines not reached are the grow-newer branch of the tap window for a side bit of 1
(``rtl/tap_selector.sv``), which the sequencer no longer passes on with six taps. Simulation time
is the sum of the runs' wall-clock times and depends on the machine's load, which was a load
average of 4 to 5 in the R35 runs and was not recorded in R36. The cycle counts are exact: 426,436
clk_dsp cycles over the twelve runs without defines, 455,025 with CLIPPED and 925,803 at 1,024
bins. The cases added in R36 lengthen the ahb, intervals and saturation runs by 30,324 cycles in
all. The retried readbacks run beside the lines of the backpressure run, which keeps its length.
At revision B the twelve runs take 723,483 cycles and 7.4 s (``build/signoff-revb-test-s22``, at
a load average of about 50 from two layout builds beside it), well within the 40 s of the bench
rules. The readbacks behind a taken load lengthen the resets run from 49,494 to 129,498 cycles.

.. list-table:: Cycles and seconds of each run
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Run
     - No define
     - CLIPPED
     - 1,024 bins (R36)
     - Revision B
   * - ``+test=workload``
     - 20,525, 0.36 s
     - 20,525, 0.28 s
     - 39,469, 0.66 s
     - 20,525, 0.31 s
   * - ``+test=backpressure +seed=1``
     - 24,554, 0.39 s
     - 24,554, 0.24 s
     - 41,645, 0.72 s
     - 24,468, 0.23 s
   * - ``+test=resets +seed=1``
     - 34,536, 0.63 s
     - 34,778, 0.38 s
     - 95,911, 1.10 s
     - 129,498, 1.40 s
   * - ``+test=loadreset +seed=1``
     - 50,252, 0.47 s
     - 50,252, 0.45 s
     - 50,252, 0.45 s
     - 50,252, 0.37 s
   * - ``+test=loadreset +seed=2``
     - 50,242, 0.68 s
     - 50,242, 0.40 s
     - 50,242, 0.73 s
     - 50,242, 0.37 s
   * - ``+test=seqlen +seed=1``
     - 41,844, 0.49 s
     - 41,844, 0.43 s
     - 80,757, 1.48 s
     - 99,671, 1.00 s
   * - ``+test=windows +seed=1``
     - 21,647, 0.34 s
     - 21,647, 0.28 s
     - 92,220, 1.26 s
     - 39,041, 0.44 s
   * - ``+test=start +seed=1``
     - 27,004, 0.38 s
     - 27,004, 0.45 s
     - 92,704, 1.01 s
     - 27,004, 0.26 s
   * - ``+test=intervals +seed=1``
     - 38,221, 0.58 s
     - 38,221, 0.47 s
     - 109,300, 1.61 s
     - 78,905, 0.94 s
   * - ``+test=ahb +seed=1``
     - 19,435, 0.28 s
     - 19,435, 0.27 s
     - 21,369, 0.28 s
     - 21,369, 0.16 s
   * - ``+test=saturation +seed=1``
     - 76,508, 1.29 s
     - 104,855, 1.31 s
     - 159,693, 3.79 s
     - 143,449, 1.56 s
   * - ``+test=windows +seed=2 ...``
     - 21,668, 0.32 s
     - 21,668, 0.31 s
     - 92,241, 1.34 s
     - 39,059, 0.44 s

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

The draw of mutants follows the RTL text, so the default draws of the three levels of the Results
table above differ in a few mutants only. In each of them 28 of 30 mutants over all modules and 19 of 20 in control
logic are caught, with the same three survivors, and the draw puts no mutant into code that only
``FREEPORT_AZR_WIDE`` or ``FREEPORT_AZR_CLIPPED`` switches on. The three survivors are equivalent
at the ports:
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

Extra draws at 1,024 bins
"""""""""""""""""""""""""

Four more draws of the wide derivative (``signoff run signoff/freeport_azr_wide.toml --only
lock,design,bench,mutants --seed N``, R35) all pass the bars.
Their survivors were answered with the derivative's cases where the interface defines the outcome.
The draws were made again with those cases, also in R35. The survivors that R35 left open were
analysed in R36, which added four cases at 1,024 bins (see Runs at 1,024 bins) and made the draws
with seeds 3, 4 and 5 again. Sign-off's prover leaves the equivalent ones as survivors because each
argument rests on the states that the design can reach.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Seed
     - Survivor
     - Outcome
   * - 2
     - ``u_regfile.blank_length[0]`` inverted in ``delay - blank`` of ``u_mask.threshold``
     - Caught by the boundary position of the windows runs (``C_1 + B = D`` and ``D + 1``)
   * - 2
     - ``u_writer.skid_pulse[0]`` stuck at 1 in the input of ``main_pulse``
     - Caught by the held pulse of one beat in the intervals run
   * - 2, 3
     - The gated clock of a capture register inverted at ``A_CLK`` of a history or weight macro
     - Open. In zero-delay simulation the macro then acts half a cycle later on the same inputs, and
       its output settles before the capture edge, so no port shows it. It is a timing change.
   * - 3
     - ``!fabric_rst_n || take`` stuck at 1 in ``u_weights.request_taken``, and ``take`` stuck at 1
       as the load condition of ``u_weights.hold_data``
     - Caught by the load taken before a fabric reset in the resets run
   * - 3
     - ``!hold_op`` stuck at 1 in ``u_weights.acknowledge``
     - Caught by the retried readbacks of the backpressure run (R36). The acknowledge of a readback
       then toggles when the set is read and again when it is returned, two ``clk_dsp`` cycles
       (17.02 ns) apart. The first change completes the readback as before. When the first change
       comes within 1.02 ns before a ``clk_fab`` edge, the fabric side sees the second one two
       cycles after it and takes it as the acknowledge of a request accepted in the first cycle
       after LOAD_BUSY fell. LOAD_BUSY then falls one cycle after that request, with READ_DONE set
       and the previous read-back set in RDATA. From an idle datapath the
       acknowledge comes a fixed number of ``clk_dsp`` cycles after the request, so it never falls
       in that window, and the loadreset runs cannot show it. Behind running lines the free cycle
       moves it. The backpressure run catches it with each of the bench seeds 1 to 5.
   * - 4
     - ``u_mask.store`` inverted
     - Open, equivalent at the ports. The mutant writes the blind interval of the slot of the pulse
       being written in every cycle with RUN except the store cycle, so the slot holds 0 or a
       partial value from that pulse's start until two cycles after the store, and the right value
       from then on. No line reads the slot in that time. Pulse N-8, the slot's last user, is read
       by the lines of pulses N-8 to N-2, and N starts only after those of N-2 have issued their
       last read. N's own lines start after its last bin, about 1,000 cycles after the store. When
       RUN rises, the slot of the last pulse of the previous run is written with a stale value, and
       the new run computes it again at its own pulse in that slot before any line reads it.
   * - 4
     - ``u_mac.partial_carry_q[25]`` stuck at 0 in ``a & b`` of the first counter of the Q adder
       tree
     - Caught by the full-scale products of the saturation run (R36). The gate takes bit 30 of the
       sum and carry vectors of tap 0 with bit 30 of the sum vector of tap 1, and the mutant drops
       a carry of 2^31 when the first two are 1 and the third is 0. That needs large products on
       both taps, with a tap 1 weight of magnitude 16,384 or more. Of the other runs only the
       resets run has line weights above 14,000 (up to 20,000, with samples up to 20,000), and
       none of its checked samples met the case. The Q value then moves by 2^17 and saturates at
       -32,768.
   * - 4
     - ``u_regfile.data_address[0]`` stuck at 1 in the write decode of INTERVAL[29]
     - Caught by the reverse-order pass of the ahb run (R36). A write to INTERVAL[28] then also
       writes INTERVAL[29]. The tables are always written in address order, and in the ahb run's
       random writes INTERVAL[28] was never written after the last write to INTERVAL[29].
   * - 4
     - The ``line_queued`` term of ``u_writer.hold`` stuck at 0
     - Caught by the start right after a pulse of one beat in the intervals run (R36). The term is
       the only hold in the cycle after a pulse's lines are queued with no line running, and only
       a start that cuts the next pulse after one beat reaches that cycle.
   * - 5
     - ``u_weights.request_seen`` never reset
     - Open, equivalent at the ports. The register samples the request synchronizer, which the
       datapath reset clears asynchronously one edge before the weight store's own reset copy,
       asserted on a clock edge, reaches it, and both are released at the same edge. In functional
       mode the register therefore takes at every edge the value that its reset would give. In scan
       mode the copy follows the port, and the old value can last until the next edge, where only
       the index and data holding registers can load. Every request loads them again before they are
       used.
   * - 5
     - ``u_regfile.data_address[2]`` stuck at 1 in the read of WDATA2
     - Open, not defined at the ports. The read decode of WDATA2 (word 14) then also matches word
       10 (``0x028``), which is unmapped, so ``hrdata`` gives WDATA2 during the ERROR response to a
       read of ``0x028``. The interface defines no read data for an ERROR response.
   * - 5
     - ``bin_count == LAST_BIN`` stuck at 1 in ``u_writer.pulse_complete``
     - Open, equivalent at the ports. The pulse-complete strobe then follows every beat, but lines
       are queued only when the written bits of every candidate slot are set, and the bit of the
       pulse in progress is set only at its last bin. The strobe also loads the queued line fields
       from the entry of the pulse in progress. A queued pulse's line 0 is loaded, and its line 1
       fields copied, no later than the cycle after the next pulse starts, because that start waits
       for the lines of the pulse before the queued one. The first extra strobe of the new pulse
       follows its second beat, after that copy.
   * - 5
     - ``run && pulse_complete`` stuck at 1 as the load condition of ``u_sequencer.queued_fields1``
     - Open, equivalent at the ports. The line 1 fields then follow the schedule entry of the pulse
       in progress in every cycle, and they are only read when line 0 of the queued pulse is
       loaded. As above, that happens no later than the cycle after the next pulse starts, when the
       register still holds the fields loaded before that pulse's position was registered.
   * - 5
     - ``hsel & hready`` stuck at 1 in ``u_regfile.transfer``, the enable of the address register's
       clock gate
     - Open. The address register then also follows transfers to other slaves, and the only port
       that could show it is ``hrdata`` outside this slave's data phase, which the interface
       leaves undefined.

With the R36 cases the mutants of these draws that the interface lets a test see are caught. The
draws with seeds 3, 4 and 5 gave:

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 48

   * - Seed
     - R35, all and control
     - R36, all and control
     - Survivors left
   * - 3
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - The gated clock at ``A_CLK`` of a weight macro
   * - 4
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - ``u_mask.store`` inverted
   * - 5
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - ``request_seen``, the read of WDATA2, ``pulse_complete``, ``queued_fields1`` and
       ``transfer``, all open above

The four mutants that the new cases catch fail in the first run that meets them:

.. code-block:: text

   BENCH FAIL WREAD of set 45 accepted 3 clk_fab cycles after the readback of set 43 (backpressure, cycle 32061, 272843000)
   BENCH FAIL pulse 8 line 0 bin 8: got (32767, -32768), model (32767, 32767), gap code 7 (saturation, cycle 145126, 1235027000)
   BENCH FAIL registers written in reverse order: 0x0f4 reads 0x0000c5f0, expected 0x0000e96c (mask 0xffffffff) (ahb, cycle 10303, 87675000)
   BENCH FAIL third beat of pulse 20 taken before line 0 of pulse 18 started (intervals, cycle 106024, 902268000)

The guards of the new cases were each seen to fail on a bad input. With the datapath held in reset
during the retried readbacks every write is refused (``only 0 of 1200 writes accepted``). A readback
dropped by a datapath reset after the last of them leaves READ_DONE at 0 (``STATUS 0x12``). A set
loaded behind the model before them reads back with other words in RDATA. With ``az_ready`` random
during the start after a pulse of one beat, its hold is not timed and the run fails. Without the
mutant, 188 of the 1,200 writes are accepted in 2,212 ``clk_fab`` cycles.

CLIPPED cases
-------------

The metal levels and the wide derivative carry CLIPPED, so their design files give
``FREEPORT_AZR_CLIPPED`` to the model and the bench. The cases stand in the sources behind that
define, where release 1.4 held them as patches that make applied to copies. They were written from
the interface document alone. They keep every check of the twelve runs and add the CLIPPED cases
to three of them, so the run list is unchanged. The model keeps CLIPPED beside PULSE_ERROR and FRAME_ERROR, sets it at each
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
timing, a design in which the clear wins over the set fails the same-cycle trials. With the define
given to the model and the bench alone, on the RTL without it, where bit 7 reads 0, seven of the
twelve runs fail on a CLIPPED check (intervals, resets, saturation, seqlen, start and both windows
runs).

With the define the twelve runs pass, and coverage and mutants are as without it (see Results
above). The default draw has no mutant in the CLIPPED logic. In release 1.4, extra draws with
seeds 2 to 19 put four mutants into it (``u_sync_clipped.stage1`` stuck at 1 twice and at 0,
``u_mac.clip_q`` stuck at 1), and all four were caught.

Revision B cases
----------------

The revision B levels' design file gives ``FREEPORT_AZR_CLIPPED`` and ``FREEPORT_AZR_REVB`` to the
model and the bench. The model rounds a sum S to even when it is a tie, that is when S + 2^13 is a
multiple of 2^14, by clearing bit 0 of the half-up value r, and it decides the clip and CLIPPED on
r as before (Freeport-AZR interface, section Sample value). It marks every tie of a line and
whether its half-up value was odd, so that the output checker counts the ties that it compares.
Every STATUS read that no fabric reset has cut is compared in bits 11:8 with REVISION, which is 1
at revision B and 0 at the other levels, and at revision B bits 31:12 must be 0. At the other
define sets this compare adds no cycle and prints nothing when it passes. The ahb run compares the
whole STATUS word after power-up (0x103 at revision B), and the STATUS writes of ones in the ahb
and saturation runs are followed by reads that must still give REVISION.

Every case of release 1.5 runs at revision B with the new rounding in the model. The derivative's
cases that do not depend on the bin count run there too, at 512 bins: the latency bound of bin
``N`` - 1, the retried readbacks of the backpressure run, the resets with line 1 and the pulse
writer above bin 256 and the load taken before a fabric reset, the held pulse of one beat and the
start right after it in the intervals run, the full-scale products of the saturation run, and the
reverse-order pass of the ahb run. The blind intervals above bin 512 and the cut pulses of 1,001
beats and more stay at 1,024 bins. The new cases are added to five runs, so the run list keeps
its twelve entries:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Revision B cases
   * - ``+test=saturation +seed=1``
     - Six lines with no blind bin and newest 0, so that tap k of a line is pulse P - k and the
       bench sets every tap's data. Weights {8192, 8192, 0, 0, 0, 0}, the mean of two taps: odd and
       even sums of both signs, from 0.5 and -0.5 to 32766.5 and -32767.5, then random full-scale
       pairs, so that ties and non-ties alternate and some samples have a tie in I and in Q.
       Weights {16384, 8192, 0, 0, 0, 0}, so that the value is a + b / 2: a line with 32766.5,
       -32767.5 and -32768.5 in range and CLIPPED left at 0, a line whose only clipped sample is
       32767.5 in I (0x7FFF, CLIPPED set) with -32768.5 in Q, a line whose only clipped sample is
       -32769.5 in Q (0x8000, CLIPPED set) with -32767.5 in I, and a line with ties from 32768.5
       to 49150.5 and from -32770.5 to -49151.5 in both channels. Weights {1, -1, 3, 1, -3, 1} over
       six taps, with tap 5 solved for a chosen residue of S + 2^13 modulo 2^14: ties with even and
       with odd r, and with an odd r sums one bit away from a tie at each of bits 0 to 13 and at
       16,383, which a wrong tie test would move. Each line checks that the model sees the planned
       ties and clipped values.
   * - ``+test=windows +seed=1``, ``+seed=2``
     - Random ties. Sixteen sets whose weights are random multiples of 2^14, 2^13, 2^12, 2^11 or 1,
       random blind tables and samples within 12,000, 24 lines. The run prints the ties that it
       checked and fails with fewer than 200 in I or in Q, or with none kept or none moved.
   * - ``+test=seqlen +seed=1``
     - The running sum of the blind interval wrapping at the end of sequences of 2, 5, 6 and 9
       positions (the transmit three intervals back), with different intervals past the end. A
       position on the boundary of the transmit rule, ``C_1 + B = D`` with a blanking of 150 and
       ``C_1 + B = D + 1`` with 151, as at 1,024 bins.
   * - ``+test=intervals +seed=1``
     - The held pulse of one beat with the start in the skid register at position 9, which is odd.
       Eight pulses offered as soon as the last one ends, with gaps before 30% of the beats, so
       that the port is idle in some cycles while a start is held.
   * - ``+test=resets +seed=1``
     - Sixteen restarts, each with a load taken in mid-line of line 1 and a fabric reset while the
       line is held. WREAD of the loaded set is issued at one of the 16 ``clk_dsp`` edges before the
       held line's last beat, and the readback must return the set's new words. The run fails if
       the line has ended or passed that edge after the reset, since the case would then test
       nothing.

The model checks add the ties of the specification's table at both ends of the range: 32767.5
gives 32767 and is clipped, 32766.5 gives 32766, -32767.5 and -32768.5 give -32768 and are not
clipped, and -32769.5 gives -32768 and is clipped.

With both defines the twelve runs pass (see Results above). Each two-tap line of the saturation
run holds 249 to 280 ties in I and 234 to 258 in Q, about half of them moved down to even, and the
six-tap line the 58 and 57 planned ones. The random runs checked 1,095 ties in I and 1,129
in Q with seed 1, and 2,970 and 2,878 with seed 2, each over 12,288 samples, with 369 and 1,262
samples holding a tie in both channels. The runs of release 1.5 with random weights meet few ties
(one each in I and Q in the workload), so their rounding is judged mostly by the new cases. No
check found the RTL at variance with the interface document. The same bench passes on the
synthesized netlist of revision B and on its final netlist, from three random starts and from all
ones (``signoff run signoff/freeport_azr_revb.toml --only lock,design,bench,gatesim --out
build/bench-s21/revb-gatesim -j 4``, 24 of 24 items), and so does the bench with the readbacks
behind a taken load (``build/signoff-revb-gatesim-s22``, 24 of 24 items, on the final netlist of
R41, which R42's equals).

Each new check was seen to fail on a bad input. The RTL inputs are copies of the RTL with one
change each (``build/bench-s21/bad-rtl``), the bench inputs copies of the bench
(``build/bench-s21/bad-bench``), all built with both defines, and the table gives the first failure
of each.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Bad input
     - First failure
   * - Tie flag never applied (half up)
     - ``pulse 8 line 1 bin 136: got (427, 2493), model (427, 2492)`` in the workload. The
       saturation and windows runs fail too.
   * - Bit 0 cleared after the clip select
     - ``pulse 6 line 0 bin 200: got (32766, -32768), model (32767, -32768)`` in the saturation run,
       at 32767.5. The windows run fails too, and the workload passes.
   * - Tie test without the two low bits
     - ``pulse 12 line 0 bin 410: got (-4462, -4394), model (-4461, -4394)`` in the workload
   * - Tie test without bit 2
     - ``pulse 18 line 1 bin 153: got (-14717, -4140), model (-14717, -4139)`` in the saturation
       run. The windows run fails too, and the workload passes.
   * - REVISION at 0
     - ``STATUS 0x00000000: REVISION 0, expected 1`` at the first STATUS read of every run
   * - Bit 1 of the sequence's last index stuck at 1
     - ``pulse 6 line 0 bin 129: got (-20947, 8755), model (3790, 1375)`` in the seqlen run
   * - Bit 0 of BLANK inverted in D - B
     - ``pulse 6 line 0 bin 250: got (-1958, -187), model (-12314, 965)`` in the seqlen run, at the
       boundary position
   * - Bit 0 of the skid register's position at 0
     - ``pulse 15 line 0 bin 136: got (6252, 1338), model (4728, -865)`` in the intervals run
   * - Skid register loaded in every held cycle
     - ``rx_ready low at the start of pulse 19 with no line of pulse 17 or older unfinished`` in the
       intervals run, in the beats with gaps
   * - Random ties on weights without a common factor
     - ``random ties: too few ties checked, or none kept or moved`` (0 in I, 1 in Q)
   * - The 32767.5 line built with 32766.5
     - ``tie at 32767.5 in I: the line has 0 clipped values, 1 planned``
   * - ``u_weights.orphan`` never set (the next value stuck at 0)
     - ``WREAD issued 6 edges before the held line's last beat, behind a load taken before a fabric
       reset: set 202 reads back -1155 5254 -1297 20225 13226 10064, expected 12850 22828 2547
       14340 5825 -5015`` in the resets run, the only run that fails. The resets run with seeds 1
       to 8 at 8.51 and at 7.69 ns fails in all 16, always at the readback 6 or 7 edges before the
       last beat.
   * - The fabric reset behind the taken load 40 times as long
     - ``the held line ended or passed bin 511 in the fabric reset behind a taken load (bin 512)``

With the six rounding lines moved to the start of the saturation run, they alone catch the four
rounding copies: half up at bin 0 of the mean of two taps (0.5 gives 1), the late clear at the
32767.5 line (0x7FFE), and the two short tie tests at bins 1 and 3 of the six-tap line, whose Q
sums lie one bit (bit 0 and bit 2 of S + 2^13) away from a tie.

Mutants of revision B
"""""""""""""""""""""

The default draw (``build/bench-s21/revb``) gives 28 of 30 and 19 of 20 with the three survivors
of the released levels (see Surviving mutants), and puts one mutant into the revision B logic,
``low_bits_zero_q`` inverted in the tie test of Q, which the workload catches. Extra draws with
``signoff run signoff/freeport_azr_revb.toml --only lock,design,bench,mutants --seed N --out
build/bench-s21/FOLDER -j 4`` put five more into it, and every one is caught. No draw put a mutant
into REVISION or the STATUS word of revision B, which the bad input above covers. The first
draws (``revb-seedN``) were made before the derivative's cases, the wrap, the boundary position
and the skid cases ran at revision B, and their survivors called for those cases. The draws were
made again as those cases were added (``revb2-seedN`` for seeds 3, 4, 6, 7 and 8, ``revb3-seedN``
for seeds 2 and 5, and ``revb5-seed9`` with the final bench).

.. list-table::
   :header-rows: 1
   :widths: 7 15 15 27 36

   * - Seed
     - First, all and control
     - Again, all and control
     - Revision B mutants, all caught
     - Survivors left
   * - 2
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - Bit 1 of the tree's sum inverted in the low-bit test of I, ``low_bits_zero_q`` stuck at 1
     - ``u_writer.bin_count[0]`` stuck at 0 while RUN is 0. Equivalent as ``bin_count`` never
       reset (see Surviving mutants), since the count is not read before a start loads it.
   * - 3
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
     -
     - The gated clock at ``A_CLK`` of a weight macro, as at 1,024 bins (a timing change)
   * - 4
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - ``!tie_q`` inverted
     - ``u_mask.store`` inverted, equivalent as at 1,024 bins
   * - 5
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - ``tie_q`` stuck at 1
     - The five of seed 5 at 1,024 bins, all open there
   * - 6
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     -
     - ``run`` stuck at 1 in the RUN-low branch of ``u_mask``. Equivalent: the interval that it
       finishes after RUN falls is stored only with RUN at 1, and a pulse start of the new run
       restarts the computation before any line reads that slot.
   * - 7
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - ``!tie_i`` inverted
     - ``u_regfile.ack_delayed`` inverted, equivalent because its readers take it only through
       the exclusive OR with its own delayed copy. ``u_mask.fetched[5]`` inverted, equivalent. The
       draw inverts the register's output at every reader, its own hold path included, so the bit
       toggles in each cycle in which it would hold. A term is then fetched in every second cycle,
       in the same order, and the interval is stored at most 68 cycles after the pulse start
       instead of 36. The slot is read only by lines that start after its pulse's bin ``N`` - 1, at
       least 510 cycles after the start, and a start or a RUN fall before the store leaves the slot
       not written. Without a crossing in 32 terms the copy also sums a 33rd, but the stored offset
       comes from the 32-term sum, which gives an empty interval as before.
   * - 8
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     -
     - ``u_sequencer.read_sol`` and ``u_sequencer.active`` never reset, equivalent because their
       inputs are reset and the resets last many cycles. The clock of the INTERVAL[4] gate
       inverted, a timing change. ``hold_op`` stuck at 1 in the weight SRAM's read enable, as
       ``sram_ren`` stuck at 1 (see Surviving mutants).
   * - 9
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20, and 28 of 30, 19 of 20 with the readbacks behind a taken load
       (``build/bench-s22/revb6-seed9``)
     -
     - The clock of the SEQLEN gate inverted, a timing change. ``u_weights.readback_s1`` never
       reset, equivalent because its input is reset. Bit 8 of the constant in the bank select of
       ``u_taps.taps``, equivalent in simulation. It is the sign bit of the 9-bit index into the
       256-bit bank bus, always 0 since 32 x 7 lies below 256, and Verilator cuts the index to the
       8 bits that address the bus, so the mutant builds the same model. In four-state semantics
       tap 4 would read X, which was shown on a short Icarus probe only, since the bench does not
       build in Icarus. The value after the clear of ``u_weights.orphan`` stuck at 0, which survived
       ``revb5-seed9`` and was caught in ``revb6-seed9`` by the readbacks behind a taken load in
       the resets run: the taken load's acknowledge then completes a readback accepted just before the
       free cycle after the held line, with the words of the previous readback.

Comparison with release 1.5
---------------------------

``scripts/bench_compare.sh`` checked that revision B took nothing from release 1.5's bench at the
define sets of the released levels. It holds for the bench of release 1.6 (commit aa3a98c) and is
run at that commit, outside the build and CI. It takes release 1.5's model and bench from commit
dbafdbf, which carry the CLIPPED and wide cases behind their defines, and the working tree's model and
bench. It builds both as sign-off does (``--binary --timing``, the design file's RTL and defines,
and the kit's SRAM models), runs the design file's twelve plusargs entries with
``+period_ns=8.51`` on the same RTL, and compares the logs run by run. The verdict, the errors,
the samples of the complete lines, the cycle count, the FIGURE lines and the whole log less
Verilator's closing report must be equal, and every verdict must be BENCH PASS. The script stops
with ``COMPARE FAIL`` when any run differs, and it refuses a design file with
``FREEPORT_AZR_REVB``, which release 1.5 does not know. The clock-gate cell is modelled in the
script from its Liberty function, a latch open while ``CLK`` is low, because the kit's model rests
on a UDP with timing checks.

``make bench-compare`` (``tb/bench.mk``) runs it for ``design.json`` (no define),
``designs/freeport_azr_metal.json`` (``FREEPORT_AZR_CLIPPED``) and
``designs/freeport_azr_wide.json`` (``FREEPORT_AZR_WIDE`` and ``FREEPORT_AZR_CLIPPED``), and
``make bench-compare-test`` must see it fail on the workload's log with its figure changed to 999.
With ``make bench-compare-test BENCH_COMPARE_DIR=build/bench-s21/compare`` the three comparisons
pass with every log equal, and the bad log fails with
``FAIL test=workload: figures samples_per_kcycle 1000 against samples_per_kcycle 999``. The tables
of the three comparisons are kept in ``build/bench-s21/compare/frozen``, ``clipped`` and ``wide``
(``table.txt``). Every run has no error on either side, and the workload prints
``FIGURE samples_per_kcycle 1000`` on both sides at every define set. Samples count the complete
lines:

.. list-table:: Samples and cycles of release 1.6's bench, each equal to release 1.5's
   :header-rows: 1
   :widths: 31 23 23 23

   * - Run
     - No define
     - CLIPPED
     - 1,024 bins
   * - ``+test=workload``
     - 12,288, 20,525
     - 12,288, 20,525
     - 24,576, 39,469
   * - ``+test=backpressure +seed=1``
     - 8,192, 24,554
     - 8,192, 24,554
     - 16,384, 41,645
   * - ``+test=resets +seed=1``
     - 7,680, 34,536
     - 7,680, 34,778
     - 20,480, 95,911
   * - ``+test=loadreset +seed=1``
     - 0, 50,252
     - 0, 50,252
     - 0, 50,252
   * - ``+test=loadreset +seed=2``
     - 0, 50,242
     - 0, 50,242
     - 0, 50,242
   * - ``+test=seqlen +seed=1``
     - 9,728, 41,844
     - 9,728, 41,844
     - 19,456, 80,757
   * - ``+test=windows +seed=1``
     - 16,384, 21,647
     - 16,384, 21,647
     - 65,536, 92,220
   * - ``+test=start +seed=1``
     - 5,632, 27,004
     - 5,632, 27,004
     - 17,408, 92,704
   * - ``+test=intervals +seed=1``
     - 27,648, 38,221
     - 27,648, 38,221
     - 67,584, 109,300
   * - ``+test=ahb +seed=1``
     - 0, 19,435
     - 0, 19,435
     - 0, 21,369
   * - ``+test=saturation +seed=1``
     - 69,632, 76,508
     - 72,704, 104,855
     - 92,160, 159,693
   * - ``+test=windows +seed=2 ...``
     - 16,384, 21,668
     - 16,384, 21,668
     - 65,536, 92,241

The bench of release 1.7 differs from release 1.5's by the cases of the three sections below and
by the model's take of a pulse. The loadreset runs, the resets run and the start run differ in
samples, cycles and log, and at the CLIPPED and wide defines the intervals run differs in its note
of clipped samples alone, since lines of a pulse that RUN falling drops before its take are not
counted. The other runs stay equal, so the comparison is not a check of release 1.7.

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
   * - ``scripts/bench_compare.sh``
     - Release 1.5's model and bench against the working tree's, run by run on the same RTL,
       without defines, with ``FREEPORT_AZR_CLIPPED`` and at 1,024 bins (see Comparison with
       release 1.5). Fails on the workload's log with its figure changed.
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
     - The worst read path out of each macro at the slow corner, split into the macro's clock
       arrival, its clock-to-output, the wire, the capture clock and the rest of the required time
       (setup and uncertainty less the reconvergence credit), and for each history bank the late
       arrival of its earliest capture register less that of its macro. At the wide derivative it
       is a check (DR-33): a negative lead fails (``CAPTURE_RULE=1``), after the tree and on the
       final layout, and so does a read with less than +0.25 ns after the tree
       (``READ_SLACK_MIN``). Elsewhere it is a report. Fails on a copy of the final layout with
       bank 0's macro clocked through three more buffers.
   * - ``scripts/view_names.py``
     - The cell name in every hand-off view of a set: the netlist's one module, the LEF macro and
       its foreign cell, each Liberty library and cell, each SPEF design, each SDC's current design
       and the GDS top cell. At the wide derivative the name is ``freeport_azr_wide`` (DR-35).
       Fails on a set whose GDS keeps the layout's name ``freeport_azr``.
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
       few changed cells. The metal levels' starts are checked against release 1.7's digests of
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

At the wide derivative (``LEVEL=freeport_azr_wide``) the script reads the design file of the level,
so the RTL, the converted ``mac_array`` and the testbench take ``FREEPORT_AZR_WIDE`` and
``FREEPORT_AZR_CLIPPED``, pulses are 1,024 beats, and the netlist is the derivative's own synthesis.
STATUS bit 7 (CLIPPED) is judged until the lines over the unwritten tables start. Their samples
are unknown, which is data, and CLIPPED is set from them, so from then on the bit is as unknown as
the samples, as BLIND_COUNT's low half is. The nine runs pass on the RTL and on the netlist, the
netlist with the same TABLES_READY exclusion in ``fab_then_dsp_1000``.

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

The loadreset runs then repeat this sequence. Each repetition starts with a datapath reset, loads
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

Weight request and pulse take around resets
-------------------------------------------

Each of the three cases below sits in an existing run whose theme it fits, and passes at all four
define sets in use (none, ``FREEPORT_AZR_CLIPPED``, the wide defines, and ``FREEPORT_AZR_CLIPPED``
with ``FREEPORT_AZR_REVB``). With them the twelve runs take 8 to 25 s together, depending on the
define set, at a machine load average of about 20.

Orphaned readback
"""""""""""""""""

A load or readback that the datapath has taken before a fabric reset completes without an
acknowledge, and no new request may be taken until it has finished (Freeport-AZR interface,
section Resets).

After all 256 sets are loaded, each repetition of the case writes the tables, sets CTRL to 3 and
sends pulses every ``2N + 16`` cycles with two lines each. While a line is between bins 5 and 200
it writes WREAD = 60, which the datapath takes and holds for a free cycle. 4 to 36 ``clk_dsp``
cycles later ``rst_fab_n`` is low for 128 ns. WREAD = 155 goes into the first transfer after the
release and must get OKAY with LOAD_BUSY set. ``az_ready`` is then held low for a drawn number of
cycles, so the held line runs out of credits and gives free cycles. READ_DONE must be 1 whenever
LOAD_BUSY is 0 and RDATA0 to RDATA2 must hold set 155. A load of a drawn set follows at once, with
LOAD_BUSY required in the three STATUS reads after its WLOAD, and a readback of that set must
return the new words.

A request taken in the orphan's issue cycle shows at the ports only for a stall that leaves one or
two free cycles before the line resumes, or, at 7.69 ns, when both acknowledges fall between two
``clk_fab`` edges. Each loadreset run therefore takes every stall from 6 to 13 cycles once, in a
drawn order, and two drawn from 30 to 39, ten repetitions in all, and prints the order (seed 1:
12 6 13 10 34 11 8 9 7 39).

The case was run once on the RTL with ``u_weights.orphan`` never set (the next value stuck at 0),
without a define and with ``FREEPORT_AZR_CLIPPED``, in a Verilator build of the bench with
sign-off's options and that one line changed. Both loadreset runs fail at both define sets, seed 1
at its stall of 12 cycles (cycle 49,033) and seed 2 at 7.69 ns at its stall of 11 cycles (cycle
72,765)::

    WREAD of set 155 behind an orphaned readback of set 60, az_ready low for 12 cycles: RDATA
    holds 18992 20070 18353 -25736 21314 -11024 (set 60), expected 20642 -24866 31613 -14634
    -12030 -14363

Pulse taken behind held lines
"""""""""""""""""""""""""""""

The line sequencer judges WEIGHTS_VALID when it takes a pulse. A pulse taken while it is 0 starts
no line, and a pulse taken while it is 1 starts both of its lines even if it falls before line 1
(Freeport-AZR interface, sections Output lines and Weight load and readback).

The case runs twice at the end of the start run, each time from a RUN rise with two lines at every
position and seven pulses every ``2N + 16`` cycles. When line 0 of P6 reaches bin 18 to 22,
``az_ready`` is held low, and P7 is sent while line 0 waits in progress and line 1 waits to start.
In the first case WEIGHTS_VALID falls 12 cycles after bin ``N - 1`` of P7, and exactly the two lines
of P6 must come. In the second it falls before P7 is sent and rises 12 cycles after P7 completes,
and four lines must come. ``az_ready`` rises after each change has reached the datapath.

The model queues a complete pulse whose slots and schedule entry allow lines, and the bench hands
it to the model for the take once the lines ahead of it have given their last beat, or two edges
after its bin ``N - 1`` when there are none. The datapath takes it at the last read of those lines,
a few cycles earlier, so no case changes WEIGHTS_VALID in between. The bench follows every CTRL
write on the bus, clears the value at a fabric reset and at the third ``clk_fab`` edge of a
datapath reset, and passes it through two ``clk_dsp`` registers to the model. Because the start of
the pulse after next can wait in the input skid register before the take, and the model writes its
slot when the port accepts it, the queued pulse keeps its oldest candidate's samples and blind
interval as they were at completion.

CTRL written in a datapath reset
""""""""""""""""""""""""""""""""

A datapath reset clears WEIGHTS_VALID once, at the first ``clk_fab`` edge at which the fabric sees
it, and a CTRL write completed after that edge stands (Freeport-AZR interface, section Resets).

At the end of the resets run, with CTRL at 3 and lines running, ``rst_dsp_n`` is held low for a
drawn 0.4 to 2 us in mid-line. Once DSP_RESET reads 1, CTRL must read 1 and a WLOAD must get
ERROR. STATUS = 0x10 is written (OKAY), and DSP_RESET must still read 1. CTRL = 3 is then written
(OKAY), and CTRL must read 3 in the reset and after it. Eight pulses every ``2N + 16`` cycles then
follow, and the four lines of the seventh and eighth are checked against the model.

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
  ports. At 1,024 bins the bench bounds the latency of bin 1,023 from above, from the earliest read
  that the line start allows, and only for line 0 of a pulse whose start is timed from the pulse.
* The bench hands a queued pulse to the model at the last beat of the lines ahead of it, while the
  datapath takes it at their last read, up to the output buffer's depth earlier and more after an
  ``az_ready`` stall. A case that changed WEIGHTS_VALID in that span would be judged wrongly, so
  none does.
* A request taken in an orphan's issue cycle shows at the ports only for stalls that leave one or
  two free cycles, or, at 7.69 ns, when both acknowledges fall within one ``clk_fab`` cycle, so the
  loadreset runs cover it only at the stalls that they draw.
* The cases that the extra draws of mutants called for (see Surviving mutants and Mutants of
  revision B) run only at 1,024 bins and at revision B, and the wrap, boundary and skid cases of
  revision B only there.
* The comparison with release 1.5 counted samples from the complete lines that each run prints,
  and the cycle count and the equal log stood for the samples of lines cut by a reset. It could not
  judge revision B, which release 1.5 does not know.
* The REVISION compare skips the STATUS reads of a transfer list that a fabric reset cut, since
  such a read can complete with the reset value of the address register.
* No draw has put a mutant into REVISION, which only its bad copy has tested. The extra draws of
  revision B leave survivors in older logic, each with its reason (see Mutants of revision B). The
  equivalence of ``u_mask.fetched[5]`` inverted rests on the argument given there, twelve bench
  runs of a copy of the RTL that follows the drawn netlist, and a side-by-side comparison of the
  two masks over 2,000,000 cycles (2,161 slots judged). A bounded proof of it did not finish.
* The readbacks behind a taken load run only with ``FREEPORT_AZR_REVB``. Whether the orphaned
  readback case of the loadreset runs catches ``u_weights.orphan`` stuck at 0 without that define
  was not run.
* Up to R8 the comparison of the final netlist with the RTL did not prove 100 registers that
  synthesis merged or removed (then listed under ``[[retimed]]``) or what they fed: 80 of 17,690
  compare points rested on 20,000 random cycles. The redundant state left the RTL at commit ddbf412
  (Freeport-AZR specification, section RTL freeze), and on the synthesized netlist of that commit
  the comparison proved every point. Twelve registers of the latency assertion in the top module
  exist only in simulation and are not compared.
