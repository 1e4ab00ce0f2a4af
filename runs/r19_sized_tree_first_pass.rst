Clock tree sized to load, first full pass (R19)
===============================================

R19 is ``make -j 3 -k signoff RECORD=--record`` in the working tree, with trial T7 of R18 as the
clock tree stage: every tree buffer below the trunk sized to its load, with the wires taken at the
half-perimeter of each net, and an ``sg13g2_inv_2`` for each falling-edge register. It was started
before trials T10 and T11, so it judged the method rather than the final script. The frozen level
was built to GDS and signed off::

    PASS  power        4 of 4 items passed, 363 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS freeport_azr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's routing stage was stopped once T11 had replaced T7, to leave the cores to R20, so the
ECO level of R19 was neither built nor judged, and its figures were not recorded. The figures that
R19 wrote into ``runs/signoff.csv`` were not committed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (sign-off)
     - Release 1.0 (R17)
     - R19
     - Limit
   * - Power, workload
     - 55.57 mW
     - 46.71 mW
     - 47.2 mW (goal)
   * - Clock network power
     - 19.86 mW
     - 11.11 mW
     -
   * - Sequential, macro and other logic power
     - 14.92, 14.52, 6.26 mW
     - 14.86, 14.52, 6.22 mW
     -
   * - Cell area
     - 742,423 um2
     - 700,837 um2
     - 742,423 um2 (goal)
   * - Setup slack, slow corner
     - +0.389 ns
     - +0.126 ns
     - >= 0
   * - Hold slack, fast corner
     - +0.062 ns
     - +0.073 ns
     - >= 0
   * - Register clock-pin slew at typical
     - 76 ps
     - 105 ps
     - 150 ps
   * - Clock skew over registers (sign-off's ``clock_skew_ns``)
     - 0.476 ns
     - 0.486 ns
     -
   * - Static IR drop, worst rail
     - 0.16% (1.9 mV)
     - 0.18% (2.2 mV)
     - 2.5%

The power at the clock tree stage's estimate (46.61 mW in R18) came within 0.1 mW of sign-off's.

The worst setup path moved to an AHB read-data output, whose budget counts from the mean arrival
of ``clk_fab`` at its registers. The ``clk_fab`` tree of T7 spread its arrivals over 0.52 ns at the
slow corner (0.43 ns in release 1.0), and the launching register of ``hrdata[0]`` came late::

    setup in func at slow_1p08V_125C
      0.1262  clk_fab        u_crossings.g_count[15].u_sync.q$_DFF_PN0_ -> hrdata[0]
      0.1712  clk_dsp        u_writer.write_data[22]$_DFF_P_ -> g_bank[3].u_bank.sram_din[22]$_DFFE_NP_

T11 gave ``clk_fab`` a skew of 0.47 ns at the clock tree stage against T7's 0.52 ns.
