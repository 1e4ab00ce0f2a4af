Speed grade, first pass (R23)
=============================

R23 is the first build of ``freeport_azr_fast``: ``make LEVEL=freeport_azr_fast gds`` in the working
tree of commit 5155831, then ``signoff run signoff/freeport_azr_fast.toml``. The level is the
frozen level's RTL, floorplan, scan and flow at ``clk_dsp`` 7.69 ns, built in the restricted kit
from synthesis on. Its frozen-level reference did not exist yet when sign-off started, so the
``frozen`` check was run again on its own once the frozen level of the same tree was built. The
``record`` check failed because ``runs/signoff.csv`` had no row for the level yet::

    PASS  slack        36 of 36 items passed, 115 s
    PASS  power        4 of 4 items passed, 240 s
    PASS  drc          3 of 3 items passed, 1357 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL freeport_azr_fast (not signed off): 29 passed; failed: frozen, record; ...
    PASS  frozen       6 of 6 items passed, 60 s      (second run, --only frozen)

Every other check passed at the first attempt, so R23 decided that the speed grade closes on the
frozen level's floorplan and clock structure, with no RTL change. No timing or congestion report
called for a macro move: global routing had no overflow on any layer (Metal2 52%, Metal3 51% used),
and the worst path of every class had positive slack from the repair stage on.

Before the build, release 1.1's ECO layout (R22, same kit) was timed at 7.69 ns with the same
script. Its worst setup path of every class was already positive. The speed grade's own synthesis
and repairs at 7.69 ns gave most classes more margin. The AHB outputs, the channel transit and the
output ports lost some, and kept at least 0.18 ns.

.. list-table:: Worst setup path by class, slow corner, ``scripts/path_classes.tcl`` (flow extraction)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Release 1.1 ECO at 7.69 ns (R22)
     - Speed grade (R23)
     - Endpoints read, R23
   * - History read
     - +0.137
     - +0.152
     - 256
   * - AHB outputs
     - +0.750
     - +0.183 (sign-off +0.256, ``hrdata[17]``)
     - 34
   * - Writer to banks (rise to fall)
     - +0.211
     - +0.555
     - 312
   * - Rounding and output buffer
     - +0.347
     - +0.785
     - 1,147
   * - Tap selection
     - +0.410
     - +1.064
     - 781
   * - Multiply stages
     - +0.708
     - +0.932
     - 1,440
   * - Adder tree
     - +1.434
     - +1.801
     - 256
   * - Channel transit
     - +2.413
     - +1.916
     - 103
   * - Weight read
     - +1.273
     - +1.308
     - 96
   * - ``clk_fab`` to ``clk_dsp`` (7.69 ns bound)
     - +1.331
     - +1.269
     - 284
   * - Range input, output ports
     - +1.484, +2.781
     - +2.779, +2.581
     - 38, 34

The class report reads the flow's own extraction and each session's mean clock arrival. It agreed
with sign-off on the history read (+0.152 ns) and was 0.07 ns short of it on ``hrdata[17]``.
The worst AHB output moved from ``hrdata[0]`` to ``hrdata[17]`` through the same read-data
multiplexer from ``u_regfile.data_address``, against a budget of 8.0 ns at 16 ns, so the speed
grade leaves it where it is.

History read
------------

``scripts/read_path_report.tcl`` splits the worst read path out of each macro at the slow corner,
in ns. The capture clock is the early arrival at the capture register, and the margin is the setup
time (0.32 ns) and uncertainty (0.26 ns) less the reconvergence credit::

    macro                                clock  to_out    wire capture    skew  margin   slack
    g_bank[0].u_bank.u_sram.u_macro      2.260   6.762   0.000   1.986  -0.274   0.502   0.152
    g_bank[1].u_bank.u_sram.u_macro      2.260   6.765   0.000   1.996  -0.264   0.500   0.160
    g_bank[2].u_bank.u_sram.u_macro      2.136   6.732   0.000   1.982  -0.153   0.502   0.303
    g_bank[3].u_bank.u_sram.u_macro      2.094   6.731   0.000   1.985  -0.109   0.501   0.348
    g_bank[4].u_bank.u_sram.u_macro      2.261   6.762   0.000   2.075  -0.186   0.500   0.242
    g_bank[5].u_bank.u_sram.u_macro      2.261   6.766   0.001   2.060  -0.201   0.503   0.219
    g_bank[6].u_bank.u_sram.u_macro      2.215   6.753   0.000   2.061  -0.153   0.502   0.281
    g_bank[7].u_bank.u_sram.u_macro      2.215   6.754   0.000   2.062  -0.153   0.503   0.279
    u_weights.u_sram_w0.u_macro          2.134   5.605   0.001   1.866  -0.268   0.508   1.308
    u_weights.u_sram_w1.u_macro          2.109   5.584   0.001   1.954  -0.155   0.509   1.442

The capture registers sit behind their bank's clock gate and still come 0.11 to 0.27 ns before
the macro's clock, because each macro is tapped at about the mean latency of all registers. A
macro tap earlier than the capture registers would give this path that difference, but the macros
would then be the earliest ``clk_dsp`` sinks and the skew over all sinks (0.43 ns at the slow
corner) would grow by as much. The path passes without it, so the tap was left as it is.

Clock trees
-----------

``scripts/clock_report.tcl`` on the final layout, one corner per session:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock and figure
     - Slow
     - Typical
     - Fast
   * - ``clk_dsp`` insertion delay (limit 3.0 ns)
     - 2.450 ns
     - 1.591 ns
     - 1.091 ns
   * - ``clk_dsp`` skew (limit 0.6 ns)
     - 0.429 ns
     - 0.314 ns
     - 0.225 ns
   * - ``clk_fab`` insertion delay
     - 1.850 ns
     - 1.179 ns
     - 0.793 ns
   * - ``clk_fab`` skew
     - 0.542 ns
     - 0.346 ns
     - 0.228 ns

The ``clk_fab`` spread comes from its gated register-file entries. At the slow corner the
schedule entries one gate and one buffer below the gate tree arrive from 1.31 ns, the registers on
the builder's own tree from 1.57 to 1.69 ns, and the 96 read-back registers, whose gate feeds two
more levels, at up to 1.85 ns. One trial split every ``clk_fab`` gate to 32 registers, as the
``clk_dsp`` gates are split. Only the read-back gate had more than 32, and the clock tree stage's
``clk_fab`` skew rose from 0.479 to 0.528 ns, so the trial was not kept.

The hold repair aims at 0.1 ns at both corners, at the repair stage and again at global routing,
on estimated parasitics. At the frozen level 0.05 ns had left 13 ps after extraction, and the AHB
inputs' hold depends on how far each register's ``clk_fab`` arrival lies from the mean from which
the port budget counts. After extraction the worst hold slack was +0.058 ns (``rx_sol``), and
+0.072 ns at the AHB inputs (``hwdata[2]``), against +0.001 ns at the ECO level of release 1.1.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off unless stated)
     - R23
     - Limit or goal
   * - Setup slack, func / shift, slow corner
     - +0.152 / +1.568 ns
     - >= 0
   * - Hold slack, fast corner
     - +0.058 ns
     - >= 0
   * - Workload power at 130 MHz
     - 51.50 mW
     - <= 55.4 mW (goal)
   * - Clock network, sequential, macros, combinational
     - 11.55, 16.31, 15.89, 7.75 mW
     -
   * - Cell area
     - 717,653 um2
     - <= 758,149 um2 (goal)
   * - Static IR drop, worst rail
     - 0.09% (1.1 mV)
     - 2.5%
   * - Register clock-pin slew at typical
     - 121 ps
     - 150 ps
   * - Synthesized cells (sign-off count)
     - 39,954
     -
   * - DRC, LVS, antenna, routing
     - clean
     - clean

By stage (``build/backend_freeport_azr_fast/runs.tsv``), setup at the slow corner and hold at the
fast one on the flow's estimates:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cell area
     - Minutes
   * - Scan stitch
     - +0.213 ns
     - +0.090 ns
     - 675,576 um2
     - 0.6
   * - Clock tree
     - -0.307 ns
     - -0.022 ns
     - 711,441 um2
     - 1.6
   * - Repair
     - +0.254 ns
     - +0.100 ns
     - 713,393 um2
     - 0.7
   * - Global route
     - +0.155 ns
     - +0.100 ns
     - 717,367 um2
     - 4.5
   * - Detailed route
     - +0.154 ns
     - +0.058 ns
     - 717,503 um2
     - 18.9
   * - Routed load repair
     - +0.152 ns
     - +0.057 ns
     - 717,653 um2
     - 10.4

Not run in R23: the project's scan flush, the banned-cell check and the hand-off views of the
speed grade, which first ran in R24 through ``make signoff``. The floorplan check
(``scripts/check_floorplan.tcl``) passed on R23's placed database, 52.0% utilization at the
floorplan included.

.. image:: pictures/r23_fast_final.png
   :width: 600
