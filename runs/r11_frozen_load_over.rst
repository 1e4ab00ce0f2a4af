Clean make signoff: frozen level 2.4 fF over one load limit (R11)
=================================================================

R11 is ``make -j 3 -k signoff RECORD=--record RELEASE=--release`` from a new clone of commit 5036645
with an empty ``build/``. It built the frozen level to GDS, ran every own script with its failure
test, and built the ECO level up to its routing stage. Its two ``signoff`` runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--record`` and ``--release`` cannot be given to one run. The Makefile now refuses the two
together. On the same build, ``make -k signoff-frozen RECORD=--record`` then ran the frozen level's
own checks again and its whole sign-off run.

The frozen level's run (35 minutes) gave::

    FAIL  electrical   17 of 19 items passed, 93 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _59589_/Y 302.4 fF (at most 300)
    SIGNOFF FAIL freeport_azr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS included, and the figures were written to
``runs/signoff.csv``. The failing pin is an ``sg13g2_inv_1`` at (902, 794) um that drives three
repeaters 400 to 500 um away (two in the south channel between the history banks, one at
(557, 779) um) and four antenna diodes. The global-route stage buffered it to its 40% load margin,
and the antenna repair that follows added the diodes and rerouted the net. The two loads of R9
(390 and 339 fF) are gone. The load repair after antenna repair that would cover this case
could not run in the global-route session (R10, EST-0104), so the next step is a scripted repair
on the extracted routed layout: read the slow corner's parasitics, repair loads and slews over the
limit, and route the changed nets incrementally, as the ECO does.

The ECO level stopped in its routing stage (56 minutes). Its antenna repair found 28 nets after the
first detailed route and left one after the eighth and last round::

    record: stage=3_route ... setup_wns_slow=0.605 ... hold_wns_fast=0.071 ... drc_markers=0 antenna_nets=1
    ERROR: detailed routing left 0 DRC markers, 1 antenna violations and no unrouted net

The net (``net17303`` into ``_57175_/A1``, a ``sg13g2_mux2_2``) kept a Metal2 ratio of 358 against
200, the kind of net that the frozen route stage now splits with a buffer. The ECO script has no
such step yet. No ECO layout of R11 exists, so the ECO level was not judged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R7 (1c5d24e)
     - R11 (5036645)
     - Limit
   * - Setup slack, slow corner, func / shift
     - +0.199 / +2.878 ns
     - +0.388 / +2.562 ns
     - >= 0
   * - Hold slack, fast corner, func / shift
     - +0.081 / +0.081 ns
     - +0.063 / +0.063 ns
     - >= 0
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.205 / 1.465 / 1.031 ns
     - 2.477 / 1.648 / 1.160 ns
     - 3.0 ns
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.314 / 0.246 / 0.178 ns
     - 0.500 / 0.353 / 0.254 ns
     - 0.6 ns
   * - Mean clock arrival at the registers, ``clk_fab``, slow / typical / fast (sign-off)
     - 1.422 / 0.931 / 0.645 ns
     - 1.389 / 0.907 / 0.627 ns
     -
   * - Register clock-pin slew at typical (sign-off)
     - 72 ps
     - 76 ps
     - 150 ps
   * - Worst load at the slow corner (sign-off)
     - 295 fF
     - 302.4 fF (1 pin)
     - 300 fF
   * - Hold-buffer share of cell area (own script)
     - 0.37%
     - 0.30%
     - 8%
   * - Static IR drop, worst rail (260 feed points a net)
     - 0.18% (2.1 mV, 247 VDD points)
     - 0.16% (1.9 mV)
     - 2.5%
   * - Power, workload at 117.5 MHz
     - 54.0 mW
     - 55.6 mW
     -
   * - Logic cells (sign-off count), registers
     - 31,415, 5,193
     - 31,392, 5,157
     - about 31,000
   * - Cell area, utilization of the core
     - 742,599 um2, 59.3%
     - 742,365 um2, 59.3%
     -
   * - Router, antenna and DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0

The skew at the slow corner rose from 0.314 to 0.500 ns. The latest sink is the falling-edge SRAM
input register of bank 1 and the earliest an output-buffer register, which the split clock gate
copies now reach through one more legal site. It is within the limit, but the margin is small and
is the first thing to look at in the next layout.

Own scripts in the same build, each with its failure test failing as it should: four-state reset
simulation of RTL and netlist (nine runs each, one listed exclusion), scan flush (8 chains, 459,
595, 595, 595, 596, 596, 860 and 861 flops, 5,157 in all), clock insertion and skew at three
corners, hold share, floorplan check of the placed design, feed-point comparison (260 points a
net), TopMetal2 spacing (no TopMetal2 shape). The views and the ECO's own checks did not run,
since they need the ECO layout.

Worst paths of the frozen run (``scripts/path_excerpt.py`` on the sign-off reports)::

    setup in func at slow_1p08V_125C
       0.3884  clk_dsp  u_writer.write_data[22]$_DFF_P_ -> g_bank[3].u_bank.sram_din[22]$_DFFE_NP_
       0.3904  clk_dsp  u_writer.write_data[22]$_DFF_P_ -> g_bank[2].u_bank.sram_din[22]$_DFFE_NP_
       0.5087  clk_dsp  u_writer.write_data[22]$_DFF_P_ -> g_bank[1].u_bank.sram_din[22]$_DFFE_NP_
       0.5866  clk_fab  u_regfile.data_address[1]$_DFF_PN0_ -> hrdata[1]
    hold in func at fast_1p32V_m40C
       0.0629  clk_dsp  scan_in[1] -> u_taps.taps[153]$_SDFF_PP0_
       0.0748  clk_dsp  u_writer.skid_pulse[1]$_DFF_P_ -> g_bank[0].u_bank.read_data[0]$_DFF_P_
       0.0754  clk_fab  hwdata[22] -> u_regfile.g_staging[1].staging_word[22]$_DFF_P_
    setup in shift at slow_1p08V_125C
       2.5622  path delay  u_regfile.blank[0]$_DFF_P_ -> u_mask.high[1][1]$_DFFE_PP_
    hold in shift at fast_1p32V_m40C
       0.0629  clk_dsp  scan_in[1] -> u_taps.taps[153]$_SDFF_PP0_

The worst setup path is the half-cycle path from the pulse writer's write data to the
falling-edge input register of bank 3. Its clock path, from the same report::

    Startpoint: u_writer.write_data[22]$_DFF_P_
    (rising edge-triggered flip-flop clocked by clk_dsp)
    Endpoint: g_bank[3].u_bank.sram_din[22]$_DFFE_NP_
    (rising edge-triggered flip-flop clocked by clk_dsp')
    1   20.6147    0.0357    0.0148    0.0148 ^ clk_dsp (in)
    2   59.1352    0.0469    0.2187    0.8428 ^ clock_centre/X (sg13g2_buf_16)
    8   37.1456    0.0501    0.3860    2.3605 ^ clkbuf_leaf_16_clk_dsp_centre_regs/X (sg13g2_buf_16)
    0.0502    0.0014    2.3619 ^ u_writer.write_data[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    5.4368   data arrival time
    1   19.9881    0.0356    0.0123    4.2673 v clk_dsp (in)
    2   58.1967    0.0439    0.2010    5.0521 v clock_centre/X (sg13g2_buf_16)
    8  114.0267    0.0583    0.1679    6.2572 v clkbuf_leaf_79_clk_dsp_centre_regs/X (sg13g2_buf_16)
    0.0236    0.0001    6.2964 ^ g_bank[3].u_bank.sram_din[22]$_DFFE_NP_/CLK (sg13g2_sdfrbpq_1)
    -0.2600    6.0364   clock uncertainty
    0.1259    6.1624   clock reconvergence pessimism
    -0.3372    5.8252   library setup time
    5.8252   data required time
    -5.4368   data arrival time
    0.3884   slack (MET)

The excerpt keeps the clock pin, the trunk's centre buffer and the leaf buffer of each clock path;
the report lists every buffer between them. The capture clock is the falling edge, through the
leaf inverter beside the bank's input register.

.. image:: pictures/r11_final.png

Not checked in R11: the ECO level (no layout, no own checks, no sign-off run), the hand-off views,
``signoff run --release`` on either level, and DRC density rules and the inside of the SRAM macros
in both decks (sign-off's notes).
