Freeport-AZR interface
======================

Freeport-AZR is one slice of the azimuth resampler. It takes range-compressed pulses of ``N`` bins on
the range input, keeps the last eight pulses, and produces output lines of ``N`` bins on the
resampled output. ``N`` is 512, or 1,024 at the wide derivative (see Levels). Each output sample is a weighted sum of ``TAPS`` samples of the same bin taken from seven
recent pulses, with the weights chosen by the output line's phase and by the position of a blind
pulse. The radar controller loads the tables and weights through the AHB-Lite slave.

This document gives everything that is visible at the ports and registers. The reference model in
``model/`` implements the output rule of this document bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_dsp``
     - in
     -
     - Datapath clock, 117.5 MHz (8.51 ns)
   * - ``clk_fab``
     - in
     -
     - Fabric clock, 62.5 MHz (16.0 ns), asynchronous to ``clk_dsp``
   * - ``rst_dsp_n``
     - in
     -
     - Datapath reset, active low, asserted asynchronously
   * - ``rst_fab_n``
     - in
     -
     - Fabric reset, active low, asserted asynchronously
   * - ``rx_valid``
     - in
     - clk_dsp
     - Range input beat valid
   * - ``rx_ready``
     - out
     - clk_dsp
     - Range input ready (registered)
   * - ``rx_sol``
     - in
     - clk_dsp
     - Start of pulse, marks bin 0
   * - ``rx_pulse[4:0]``
     - in
     - clk_dsp
     - Sequence position of the pulse, read with ``rx_sol``
   * - ``rx_i[15:0]``, ``rx_q[15:0]``
     - in
     - clk_dsp
     - Complex sample, two's complement
   * - ``az_valid``
     - out
     - clk_dsp
     - Output beat valid (registered)
   * - ``az_ready``
     - in
     - clk_dsp
     - Output ready
   * - ``az_sol``
     - out
     - clk_dsp
     - Start of line, marks bin 0 (registered)
   * - ``az_i[15:0]``, ``az_q[15:0]``
     - out
     - clk_dsp
     - Resampled sample, two's complement (registered)
   * - ``hsel`` ... ``hresp``
     - 
     - clk_fab
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - Scan shift enable and test mode, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - Scan chains, one bit each; ``scan_out`` is 0 in the RTL

Both streams follow the usual valid/ready rule. A beat transfers in a cycle in which valid and ready
are both high. Valid never waits for ready, and once high it stays high with the beat unchanged
until the beat transfers.

Range input
-----------

A pulse is ``N`` beats, bins 0 to ``N - 1`` in order, the first with ``rx_sol`` at 1. ``rx_pulse`` is read
only on that beat. Gaps between beats are allowed. The pulse interval is the time between the
``rx_sol`` beats of successive pulses.

Pulses are numbered from 0 in the order of their ``rx_sol`` beats, starting again at 0 when RUN
rises and after a datapath reset. Pulse N is written into history slot N mod 8.

.. list-table:: Range input cases
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Beat with ``rx_sol`` at 1
     - Starts the next pulse. If the current pulse has fewer than ``N`` beats, it is cut short: its slot
       is left not written and FRAME_ERROR is set.
   * - Beat after bin ``N - 1`` without ``rx_sol``
     - Accepted and discarded, FRAME_ERROR is set
   * - Beats before the first ``rx_sol``
     - Accepted and discarded, no flag
   * - ``rx_pulse`` not below the sequence length
     - The pulse is written but starts no line, its slot stays not written, PULSE_ERROR is set
   * - RUN is 0
     - ``rx_ready`` is high and every beat is discarded. A pulse in progress when RUN falls is cut
       without a flag. A beat still in the input skid register when the datapath sees RUN fall is
       discarded too, with no flag.
   * - Datapath in reset
     - ``rx_ready`` is low

``rx_ready`` falls only to protect the history. Pulse N+2 overwrites the slot of pulse N-6, which is
a candidate of the lines of pulse N. The first beat of pulse N+2 is therefore held (``rx_ready`` low
once the input skid register is full) until every line of pulse N and of earlier pulses has issued
its last read. The shortest supported pulse interval is ``2N + 16`` ``clk_dsp`` cycles (1,040 at 512 bins,
2,064 at 1,024): at that interval
or longer, with every pulse's beats on consecutive cycles, two lines per pulse and ``az_ready`` high,
``rx_ready`` stays high.

After RUN rises, the first beat of pulse 0 is held in the same way while a line of the previous run
is still issuing reads.

History and written bits
------------------------

Each slot has a written bit. It is set when bin ``N - 1`` of its pulse is written and the pulse's
``rx_pulse`` was below the sequence length. It is cleared when the slot's next pulse starts, when RUN
rises, and by a datapath reset. A cut pulse leaves its slot's bit clear.

Blind bins
----------

All times below are in bins (range sample periods). The tile setup gives the bin-0 delay ``D`` (the
time from a transmit to the arrival of bin 0 of its echo), the blanking length ``B`` (the time the
receiver is blind from each transmit) and the sequence length ``L``. ``I[k]`` is entry ``k`` of the
interval table, the time from the transmit at sequence position ``k`` to the next transmit.

For a pulse at sequence position ``s`` (``s < L``), let

.. math::

   C_m = \sum_{j=0}^{m-1} I[(s + j) \bmod L], \qquad m = 1 \ldots 32

and let ``m*`` be the smallest ``m`` with ``C_m + B > D``. The pulse's blind interval is

.. math::

   lo = \min(\max(C_{m^*} - D, 0), N), \qquad hi = \min(\max(C_{m^*} - D + B, 0), N)

and bin ``b`` of that pulse is blind when ``lo <= b < hi``. If no ``m`` up to 32 qualifies, the
pulse has no blind bins. Only the first transmit that reaches the echo window is marked, so the
tables must give intervals longer than ``N + B`` where a pulse's echo window could meet two
transmits. The interval of a slot is computed from the tables at its pulse's start and kept until
the slot's next pulse starts.

Output lines
------------

When pulse P is complete, the line sequencer takes it, two ``clk_dsp`` edges after its bin ``N - 1``
transfers or as soon as the lines of the previous pulse have issued their last read, whichever is
later. It copies the schedule entry of P's sequence position when it takes P and starts the lines
that the entry gives (0, 1 or 2), line 0 first. It starts them only if all of these hold when it
takes P:

* the written bits of the slots of pulses P-6 to P are all set,
* RUN is 1 and WEIGHTS_VALID is 1 (both as seen in the ``clk_dsp`` domain),
* P's ``rx_pulse`` was below the sequence length.

Otherwise P's lines are skipped. The first lines after RUN rises or after a datapath reset are
therefore those of the seventh complete pulse. A line is ``N`` beats on ``az_*``, bins 0 to ``N - 1``,
with ``az_sol`` on bin 0. With ``az_ready`` high the ``N`` beats come on consecutive cycles, and there is at
least one idle cycle between lines. Line 0 starts when its pulse is taken, and line 1 in the cycle
after line 0 has issued its last read, whether or not the output buffer has room for its first
sample. When RUN falls, a line in progress completes and lines not yet started are dropped.

Candidates, tap window and gap code
"""""""""""""""""""""""""""""""""""

The candidates of a line of pulse P are the samples of the same bin in pulses P-a, where the age
``a`` runs from 0 to 6. A candidate is blind when its bin is blind in that pulse. Each scheduled line
carries these fields:

.. list-table:: Line fields
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Bits
     - Meaning
   * - phase
     - 5
     - Output phase, the upper part of the weight set index
   * - newest
     - 3
     - Age of the newest tap when no candidate is blind. Values above ``7 - TAPS`` act as
       ``7 - TAPS``.
   * - grow
     - 1
     - Side toward which the window grows past a blind candidate: 0 toward older pulses (higher age),
       1 toward newer pulses
   * - centre
     - 3
     - Candidate age nearest the line's output time. 7 acts as 6.
   * - tie
     - 1
     - Side chosen when two blind candidates are equally near the centre: 0 the newer, 1 the older

For each bin the taps and the gap code follow from the candidates' blind bits:

#. The base window ``W0`` is the ages ``n`` to ``n + TAPS - 1``, where ``n`` is the effective newest.
#. If no age in ``W0`` is blind, the taps are ``W0`` and the gap code is 7.
#. Otherwise the window grows by one age on the grow side (``n + TAPS`` toward older, ``n - 1``
   toward newer). If that age is outside 0 to 6, it grows on the other side instead. Call the grown
   window ``W1``.
#. The gap code ``g`` is the blind age in ``W1`` nearest the centre, with ties settled by the tie
   field.
#. The taps are ``W1`` without ``g``, in order of increasing age: tap 0 is the newest.
#. Every other blind age among the taps is forced to zero. If ``W1`` holds two or more blind ages,
   the sample is counted in BLIND_COUNT.

Sample value
""""""""""""

The weight set index is ``phase * 8 + g``. A set holds six signed 16-bit weights ``w0`` to ``w5`` in
Q2.14 (value = ``w / 16384``); weight ``k`` multiplies tap ``k``, and the weights from ``TAPS`` up are
not used. With ``x_k`` the tap's I (or Q) sample, or 0 when forced to zero:

.. math::

   S = \sum_{k=0}^{TAPS-1} w_k x_k, \qquad y = \mathrm{sat}_{16}\left(\lfloor (S + 2^{13}) / 2^{14} \rfloor\right)

The sum is exact (34 bits). Rounding is half up at the levels of release 1.5, and ``sat16`` clips
to -32768 and 32767. I and Q use the same weights. A sample is clipped when the rounded value of its I or of its Q,
:math:`\lfloor (S + 2^{13}) / 2^{14} \rfloor`, lies outside -32768 to 32767, so that ``sat16``
changes it. A rounded value of exactly 32767 or -32768 is not clipped. Where the level has it,
CLIPPED in STATUS records a clipped sample (see Levels).

At revision B the rounding is half to even. A sum is a tie when :math:`S + 2^{13}` is a multiple of
:math:`2^{14}`, that is, when the fraction of :math:`S / 2^{14}` is exactly one half. A tie gives the
even one of its two neighbours, which is the half-up value with its least significant bit cleared.
Every other sum gives the half-up value.

.. math::

   r = \lfloor (S + 2^{13}) / 2^{14} \rfloor, \qquad
   y = \mathrm{sat}_{16}\left(r - (r \bmod 2)\right) \text{ for a tie}, \quad
   y = \mathrm{sat}_{16}(r) \text{ otherwise}

Clearing the bit never takes a value across the range of ``sat16``, so the clip and CLIPPED are
decided on ``r`` exactly as before. Ties at the ends of the range:

.. list-table:: Ties at the ends of the range, revision B
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - :math:`S / 2^{14}`
     - Half up, ``y``
     - Half to even, ``y``
     - CLIPPED set
     - Note
   * - 32767.5
     - 32767 (0x7FFF)
     - 32767 (0x7FFF)
     - Yes
     - ``r`` = 32768 clips
   * - 32766.5
     - 32767
     - 32766
     - No
     -
   * - -32767.5
     - -32767
     - -32768 (0x8000)
     - No
     - in range
   * - -32768.5
     - -32768 (0x8000)
     - -32768 (0x8000)
     - No
     - ``r`` = -32768 is in range
   * - -32769.5
     - -32768 (0x8000)
     - -32768 (0x8000)
     - Yes
     - ``r`` = -32769 clips

Latency
"""""""

A read is issued for a bin when its address is registered (stage S0). The sample is registered in
the output buffer exactly 7 ``clk_dsp`` cycles later, in the head register when the buffer is empty,
so with ``az_ready`` high ``az_valid`` rises 7 cycles after the read. The RTL asserts this. The limit
is 9 cycles. The first read of a line comes two edges after the pulse is taken.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]`` and supports 32-bit transfers only. A transfer is sampled in a
cycle with ``hsel``, ``hready`` and ``htrans[1]`` all high. IDLE and BUSY transfers get an OKAY
response with no wait state and have no effect. ``hburst``, ``hprot`` and ``hmastlock`` are ignored;
a burst is taken as single transfers. An OKAY response has no wait state. Read data is given in the
data phase.

An ERROR response takes two cycles (``hreadyout`` low then high, ``hresp`` high in both) and the
transfer has no effect. The response is decided at the start of the data phase, so every transfer
sees the effect of every earlier one, including a write in the previous data phase.

.. list-table:: ERROR cases
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - Response
   * - ``hsize`` other than word (2)
     - ERROR
   * - ``haddr[1:0]`` not 0
     - ERROR
   * - Address not in the register map
     - ERROR
   * - Write to a read-only register
     - ERROR
   * - Write to DELAY, BLANK, SEQLEN, INTERVAL or SCHED while RUN is 1, IDLE is 0 or TABLES_READY
       is 0
     - ERROR
   * - Write to WDATA0 to WDATA2, WLOAD or WREAD while LOAD_BUSY is 1
     - ERROR
   * - Write to WLOAD or WREAD while the datapath is in reset as seen in the ``clk_fab`` domain, from
       the second or third ``clk_fab`` edge after ``rst_dsp_n`` falls to the second or third after it
       rises
     - ERROR
   * - Any read of a mapped register
     - OKAY

``hreadyout`` is low while ``rst_fab_n`` is low and until two ``clk_fab`` rising edges after it
rises. Where ``hready`` is this slave's own ``hreadyout``, a transfer presented in that time waits and
then completes normally. On a bus shared with other slaves the slave must not be addressed in that
time, since its address register is held in reset.

Register map
""""""""""""

.. list-table::
   :header-rows: 1
   :widths: 12 15 10 63

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - bit 0 RUN, bit 1 WEIGHTS_VALID. Reset 0.
   * - 0x004
     - STATUS
     - RO, W1C
     - See below. Writing 1 to bit 4 clears it; other bits ignore writes.
   * - 0x008
     - DELAY
     - RW, table
     - bits 19:0 bin-0 delay ``D``
   * - 0x00C
     - BLANK
     - RW, table
     - bits 9:0 blanking length ``B``
   * - 0x010
     - SEQLEN
     - RW, table
     - bits 5:0 sequence length ``L``; values above 32 act as 32
   * - 0x014
     - BLIND_COUNT
     - RO
     - bits 15:0 samples with two or more blind candidates, saturating
   * - 0x020
     - WLOAD
     - RW
     - A write starts a load of set ``hwdata[7:0]`` from WDATA0 to WDATA2. It leaves READ_DONE and
       RDATA0 to RDATA2 as they are. Reads give the last index.
   * - 0x024
     - WREAD
     - RW
     - A write starts a readback of set ``hwdata[7:0]`` into RDATA0 to RDATA2 and clears READ_DONE.
       Reads give the last index.
   * - 0x030, 0x034, 0x038
     - WDATA0 to WDATA2
     - RW
     - Staged set: ``{w1, w0}``, ``{w3, w2}``, ``{w5, w4}`` (lower weight in bits 15:0)
   * - 0x040, 0x044, 0x048
     - RDATA0 to RDATA2
     - RO
     - Read-back set, same layout. Reset 0.
   * - 0x080 + 4k
     - INTERVAL[k]
     - RW, table
     - bits 15:0 interval ``I[k]``, k = 0 to 31. Not reset.
   * - 0x100 + 4k
     - SCHED[k]
     - RW, table
     - Output schedule of sequence position k, k = 0 to 31. Layout below.

Bits not named read as 0 and ignore writes. Every other address in the 4 KB space is unmapped.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - IDLE
     - The datapath has seen RUN low, has no line in progress or waiting, and its output buffer and
       pipeline are empty. While the datapath is in reset, IDLE is the inverse of RUN.
   * - 1
     - TABLES_READY
     - The schedule and tile setup have been cleared after a fabric reset; table writes are allowed
   * - 2
     - LOAD_BUSY
     - A load or readback request is pending
   * - 3
     - READ_DONE
     - RDATA0 to RDATA2 hold the set named in WREAD
   * - 4
     - DSP_RESET
     - Sticky. A datapath reset was seen. Write 1 to clear. It stays 1, and a write of 1 has no
       effect, while the fabric sees the datapath in reset.
   * - 5
     - PULSE_ERROR
     - Sticky. A pulse came with ``rx_pulse`` not below the sequence length.
   * - 6
     - FRAME_ERROR
     - Sticky. A pulse was cut short, or beats came after bin ``N - 1``.
   * - 7
     - CLIPPED
     - Sticky. An output sample was clipped. Reads 0 at the levels without it (see Levels).
   * - 11:8
     - REVISION
     - Read-only, 1 at revision B and 0 at every other level (see Levels). Writes are ignored.

PULSE_ERROR, FRAME_ERROR, CLIPPED and BLIND_COUNT belong to the datapath. They are cleared by a
datapath reset and when RUN rises, and reach STATUS through synchronizers two or three ``clk_fab`` cycles after the
event. BLIND_COUNT crosses in Gray code, which is exact for counting. Its clear when RUN rises changes
several bits at once, so a read within three ``clk_fab`` cycles of that clear can return a mixed
value. A sample is counted in BLIND_COUNT when its read is issued. One issued in the cycle in which
the datapath sees RUN rise is not counted, and later samples of a line left from the previous run
count in the new run.

CLIPPED is set in the cycle after a sample with ``valid`` in the last stage of the multiply-accumulate
array (S6) is clipped, and only by such a sample, whether or not ``az_ready`` is high. A clipped
sample in the cycle in which the datapath sees RUN rise sets it, since the set wins over the clear,
as for PULSE_ERROR. Writes to bit 7 are ignored.

.. list-table:: SCHED[k]
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 4:0, 7:5, 8, 11:9, 12
     - Line 0: phase, newest, grow, centre, tie
   * - 20:16, 23:21, 24, 27:25, 28
     - Line 1: phase, newest, grow, centre, tie
   * - 31:30
     - Number of lines, 0 to 2; 3 acts as 2

Tables
""""""

The tables are DELAY, BLANK, SEQLEN, INTERVAL and SCHED. They are written only while RUN is 0 and the
datapath is idle, and the datapath reads them only while it sees RUN at 1, so they cross between the
clocks as held data. The datapath reads SCHED only when it takes a pulse and the other tables only
at a pulse's start, both while it sees RUN at 1.

After a fabric reset, the number of lines in every SCHED entry, DELAY, BLANK and SEQLEN are cleared
in one cycle once the datapath reports IDLE and no load is pending, and TABLES_READY is then set.
Until then table writes get ERROR. The clear waits for IDLE because a fabric reset makes RUN fall
only two or three ``clk_dsp`` cycles later in the datapath, which can take a pulse or start one in
that time. INTERVAL and the line fields of SCHED keep their values, and so do WLOAD, WREAD and
WDATA0 to WDATA2, which are never cleared and are unknown after power-up until written. None of
these registers has a reset, so that a fabric reset never changes a value that the datapath may be
reading or copying.

RUN reaches the datapath through a two-register synchronizer. The datapath sees a new value from
the second ``clk_dsp`` rising edge after the ``clk_fab`` edge that completes the write, or from the
third when the two edges nearly coincide, and RUN rising is the ``clk_dsp`` cycle that follows that
edge. RUN is held high internally until the datapath has seen it, so a RUN pulse of one cycle still
starts and stops the datapath, and IDLE is 0 throughout.

Weight load and readback
""""""""""""""""""""""""

A set crosses to the datapath under a toggle handshake. A write to WLOAD sets LOAD_BUSY and requests
the datapath to copy the index and WDATA0 to WDATA2 into its own holding register. The datapath then
writes the set into both weight SRAMs in the first cycle in which it issues no history read, and
acknowledges. LOAD_BUSY falls at the fourth or fifth ``clk_fab`` edge after the acknowledge. A read
issued after that write cycle uses the new set, and one issued before it the old set. A write to
WREAD works alike, and the datapath reads the set in a free cycle and returns it. RDATA0 to RDATA2
are then loaded, and READ_DONE is set as LOAD_BUSY falls. Readback never inserts wait states.

Free cycles come between lines and whenever the line sequencer waits for room in the output buffer,
so ``az_ready`` held low never blocks a load or a readback.

The controller loads all sets it needs, waits for LOAD_BUSY to fall after the last one, and then
sets WEIGHTS_VALID. A pulse taken while WEIGHTS_VALID is 0 starts no line, and a pulse taken while
it is 1 starts both of its lines even if it falls before line 1.

Resets
------

Each domain has its own reset. Both are asserted asynchronously and released through a two-stage
synchronizer in their domain. Each reset also enters the other domain through a synchronizer that
asserts and releases it on that domain's clock, so the other domain's logic never sees it change
between clock edges. Each end of the weight handshake acts on a toggle one cycle after its
synchronizer shows it. The other domain's reset copy comes from the same event through a two-stage
synchronizer, so it always arrives first, and a toggle caused by a reset is never taken as a
request or an acknowledge. The minimum length of each reset is 128 ns (8 ``clk_fab`` cycles, 15
``clk_dsp`` cycles) with both clocks running. That covers the three cycles that each synchronizer
needs to see the other domain's reset, the handshake ends that it clears, and the pipelines.

.. list-table:: Reset outcomes
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Datapath
     - Fabric side
   * - ``rst_dsp_n`` alone
     - Pulse writer, line sequencer, pipeline and output buffer are cleared. A line in progress ends
       at once; the next line starts with ``az_sol``. Written bits, PULSE_ERROR, FRAME_ERROR,
       CLIPPED and BLIND_COUNT are cleared. A weight write already in the SRAM's input registers completes;
       any other pending load or readback is dropped.
     - DSP_RESET is set, WEIGHTS_VALID and LOAD_BUSY are cleared. RUN keeps its value, so the
       datapath runs again after the reset, and its first lines follow the seventh complete pulse
       once WEIGHTS_VALID is set again. WEIGHTS_VALID is cleared once, at the first ``clk_fab`` edge
       at which the fabric sees the reset. A CTRL write completed after that edge takes effect, also
       while the reset lasts, and one completed at or before it loses its WEIGHTS_VALID.
   * - ``rst_fab_n`` alone
     - RUN falls in the datapath two or three cycles later: a line in progress completes, pulse
       writing stops. A load or readback that the datapath has already taken completes, but is not
       acknowledged, and the datapath takes no new request until it has finished.
     - All registers return to reset values, WEIGHTS_VALID and RUN included. INTERVAL and the SRAM
       contents are kept, the schedule counts and tile setup are cleared once IDLE is seen.
   * - Both
     - As for ``rst_dsp_n``
     - As for ``rst_fab_n``. DSP_RESET is set only if ``rst_dsp_n`` is still low once the fabric
       side has left reset.

.. list-table:: First access after a reset
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Outcome
   * - Range input
     - ``rx_ready`` is low in reset and rises at the third ``clk_dsp`` rising edge after
       ``rst_dsp_n`` rises, or the fourth if ``rst_dsp_n`` rises close to an edge. A beat offered
       earlier waits. With RUN at 1, a beat with ``rx_sol`` taken as ``rx_ready`` rises starts pulse 0.
   * - Resampled output
     - ``az_valid`` is low in reset and stays low until a line is produced
   * - AHB-Lite
     - ``hreadyout`` is low in reset and for two ``clk_fab`` edges after. A transfer then completes
       with reset values. Table writes get ERROR until TABLES_READY is set. Only a transfer whose
       address is sampled at the first ``clk_fab`` edge with ``hreadyout`` high reads IDLE,
       PULSE_ERROR, FRAME_ERROR, CLIPPED and BLIND_COUNT as 0. Later transfers read the datapath's
       values.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` at 1 the reset
synchronizers pass the reset ports straight through. With ``scan_en`` at 1 every clock gate is open.

Levels
------

The block is made at eight levels with the same ports, timing at the ports and register map. They
differ in the bin count ``N``, the history macro, ``clk_dsp``, STATUS bit 7, the rounding and
REVISION.

.. list-table::
   :header-rows: 1
   :widths: 24 7 29 10 11 10 9

   * - Level
     - ``N``
     - History macro
     - ``clk_dsp``
     - STATUS bit 7
     - Rounding
     - REVISION
   * - ``freeport_azr``
     - 512
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 8.51 ns
     - Reads 0
     - Half up
     - 0
   * - ``freeport_azr_eco``
     - 512
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 8.51 ns
     - Reads 0
     - Half up
     - 0
   * - ``freeport_azr_fast``
     - 512
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 7.69 ns
     - Reads 0
     - Half up
     - 0
   * - ``freeport_azr_metal_eco``
     - 512
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 8.51 ns
     - CLIPPED
     - Half up
     - 0
   * - ``freeport_azr_metal_fast``
     - 512
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 7.69 ns
     - CLIPPED
     - Half up
     - 0
   * - ``freeport_azr_wide``
     - 1,024
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 8.51 ns
     - CLIPPED
     - Half up
     - 0
   * - ``freeport_azr_revb``
     - 512
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 8.51 ns
     - CLIPPED
     - Half to even
     - 1
   * - ``freeport_azr_revb_fast``
     - 512
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 7.69 ns
     - CLIPPED
     - Half to even
     - 1

At 1,024 bins every rule above holds with ``N`` = 1,024. A pulse and a line are 1,024 beats (bins 0
to 1,023), a pulse is cut short below 1,024 beats, beats after bin 1,023 set FRAME_ERROR, the
written bit is set at bin 1,023, ``lo`` and ``hi`` clamp at 1,024, the tables must give intervals
longer than ``1024 + B`` where an echo window can meet two transmits, and the shortest supported
pulse interval is 2,064 cycles. The latency stays 7 cycles. DELAY, BLANK and INTERVAL keep their
widths. BLIND_COUNT keeps its 16 bits and saturates at 65,535, and PULSE_ERROR, FRAME_ERROR and
CLIPPED act as at 512 bins.
