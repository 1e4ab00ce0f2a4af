Clean make signoff: both levels signed off (R14)
================================================

R14 is ``make -j 3 -k signoff RECORD=--record`` from a new clone of commit 0a9792b with an empty
``build/``. It differs from R13 only in the emptied ``signoff/pending``, and every stage gave the
same result as in R13: the loads stage resized 3 cells and added 2 buffers, the ECO's routing stage
split one antenna net, and both layouts routed to 0 markers and 0 antenna nets. Every own script
passed, and each failure test failed as it should. The two sign-off runs gave::

    PASS  electrical   19 of 19 items passed, 85 s
    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  electrical   19 of 19 items passed, 65 s
    PASS  drc          3 of 3 items passed, 1148 s
    SIGNOFF PASS freeport_azr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``, equal to those of R13.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Frozen, R14
     - ECO, R14
     - Limit
   * - Setup slack, slow corner, func / shift
     - +0.389 / +2.562 ns
     - +0.636 / +2.331 ns
     - >= 0
   * - Hold slack, fast corner, func / shift
     - +0.062 / +0.062 ns
     - +0.069 / +0.069 ns
     - >= 0
   * - ``clk_dsp`` insertion, slow / typical / fast (own script)
     - 2.475 / 1.646 / 1.158 ns
     - 2.532 / 1.683 / 1.184 ns
     - 3.0 ns
   * - ``clk_dsp`` skew, slow / typical / fast (own script)
     - 0.500 / 0.353 / 0.253 ns
     - 0.513 / 0.362 / 0.262 ns
     - 0.6 ns
   * - ``clk_fab`` mean arrival, slow / typical / fast (sign-off)
     - 1.389 / 0.907 / 0.627 ns
     - 1.441 / 0.939 / 0.649 ns
     -
   * - ``clk_dsp`` and ``clk_fab`` pins on the south edge (final DEF)
     - x 30.72 and 33.12 um
     - x 30.72 and 33.12 um
     - southwest corner
   * - Register clock-pin slew at typical (sign-off)
     - 76 ps
     - 86 ps
     - 150 ps
   * - Worst load at the slow corner (sign-off)
     - 260.6 fF
     - 273 fF
     - 300 fF
   * - Hold-buffer share of cell area (own script)
     - 0.30%
     - 0.35%
     - 8%
   * - Static IR drop, worst rail (260 feed points a net)
     - 0.16% (1.9 mV)
     - 0.21% (2.5 mV)
     - 2.5%
   * - Power, workload at 117.5 MHz
     - 55.6 mW
     - 56.7 mW
     -
   * - Logic cells, registers
     - 31,392, 5,157
     - 31,392, 5,157
     - about 31,000
   * - Cell area, utilization of the core
     - 742,423 um2, 59.3%
     - 758,149 um2, 59.9%
     -
   * - ECO: banned instances, changed cells beyond one-for-one swaps
     -
     - 0, 175 of 44,460 (0.39%)
     - 0, 8%
   * - Router, antenna and DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0

Worst paths of the frozen run (``scripts/path_excerpt.py`` on the sign-off reports)::

    setup in func at slow_1p08V_125C
       0.3886  clk_dsp  u_writer.write_data[22]$_DFF_P_ -> g_bank[3].u_bank.sram_din[22]$_DFFE_NP_
       0.3899  clk_dsp  u_writer.write_data[22]$_DFF_P_ -> g_bank[2].u_bank.sram_din[22]$_DFFE_NP_
       0.5863  clk_fab  u_regfile.data_address[1]$_DFF_PN0_ -> hrdata[1]
    hold in func at fast_1p32V_m40C
       0.0619  clk_dsp  scan_in[1] -> u_taps.taps[153]$_SDFF_PP0_
       0.0714  clk_dsp  u_writer.skid_pulse[1]$_DFF_P_ -> g_bank[0].u_bank.read_data[0]$_DFF_P_
       0.0755  clk_fab  hwdata[22] -> u_regfile.g_staging[1].staging_word[22]$_DFF_P_
    setup in shift at slow_1p08V_125C
       2.5618  path delay  u_regfile.blank[0]$_DFF_P_ -> u_mask.high[1][1]$_DFFE_PP_
    hold in shift at fast_1p32V_m40C
       0.0619  clk_dsp  scan_in[1] -> u_taps.taps[153]$_SDFF_PP0_

The worst setup path is the half-cycle path from the pulse writer's write data to the
falling-edge input register of bank 3. Its clock paths, shortened to the trunk, the centre and the
leaf::

    Startpoint: u_writer.write_data[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_dsp)
    Endpoint: g_bank[3].u_bank.sram_din[22]$_DFFE_NP_ (rising edge-triggered flip-flop clocked by clk_dsp')
       1   20.6147    0.0357    0.0148    0.0148 ^ clk_dsp (in)
       1   48.9029    0.0396    0.1111    0.1259 ^ clock_root/X (sg13g2_buf_16)
       1  166.3425    0.0788    0.1365    0.6242 ^ clock_trunk_buffer_4/X (sg13g2_buf_16)
       2   59.6266    0.0469    0.2189    0.8430 ^ clock_centre/X (sg13g2_buf_16)
       8   37.1456    0.0501    0.3860    2.3591 ^ clkbuf_leaf_16_clk_dsp_centre_regs/X (sg13g2_buf_16)
                      0.0502    0.0014    2.3605 ^ u_writer.write_data[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                          5.4354   data arrival time
       1   19.9881    0.0356    0.0123    4.2673 v clk_dsp (in)
       2   58.6881    0.0439    0.2012    5.0523 v clock_centre/X (sg13g2_buf_16)
       8  114.0540    0.0583    0.1680    6.2561 v clkbuf_leaf_79_clk_dsp_centre_regs/X (sg13g2_buf_16)
       1    3.4914    0.0236    0.0391    6.2952 ^ _57161__19383/Y (sg13g2_inv_4)
                      0.0236    0.0001    6.2953 ^ g_bank[3].u_bank.sram_din[22]$_DFFE_NP_/CLK (sg13g2_sdfrbpq_1)
                               -0.2600    6.0353   clock uncertainty
                                0.1258    6.1611   clock reconvergence pessimism
                               -0.3372    5.8240   library setup time
                                          0.3886   slack (MET)

Worst paths of the ECO run, at the raised capacitance::

    setup in func at slow_1p08V_125C
       0.6360  clk_fab  u_crossings.g_count[15].u_sync.q$_DFF_PN0_ -> hrdata[0]
       0.6695  clk_dsp  u_writer.write_data[21]$_DFF_P_ -> g_bank[3].u_bank.sram_din[21]$_DFFE_NP_
    hold in func at fast_1p32V_m40C
       0.0691  clk_fab  u_regfile.g_sched[26].schedule_lines[8]$_DFF_P_ -> u_regfile.g_staging[1].staging_word[1]$_DFF_P_
       0.0756  clk_dsp  rx_pulse[4] -> u_writer.skid_pulse[4]$_DFF_P_
    setup in shift at slow_1p08V_125C
       2.3309  path delay  u_regfile.blank[0]$_DFF_P_ -> u_mask.high[1][1]$_DFFE_PP_
    hold in shift at fast_1p32V_m40C
       0.0691  clk_fab  u_regfile.g_sched[26].schedule_lines[8]$_DFF_P_ -> u_regfile.g_staging[1].staging_word[1]$_DFF_P_

The ECO's worst setup path moved from the half-cycle bank input path to an AHB read-data output,
since the swapped drive-2 cells sped up the history write path more than the added wire
capacitance slowed it.

The clock skew at the slow corner (0.500 ns frozen, 0.513 ns ECO) is the figure with the least
margin, 87 ps under its limit at the ECO level. Its latest sink is the falling-edge input register
of bank 1 and its earliest an output-buffer register.

Frozen layout, then the ECO layout:

.. image:: pictures/r14_final.png

.. image:: pictures/r14_eco_final.png

Not checked in R14: DRC density rules and the inside of the SRAM macros in both decks, glitch
power, and equivalence with ``scan_en`` at 1 (sign-off's notes). The release bars on this
build are noted in "Release 1.0 (R17)".
