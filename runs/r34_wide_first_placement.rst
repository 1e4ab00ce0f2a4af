Wide derivative, first synthesis and placement (R34)
====================================================

R34 is the first build of ``freeport_azr_wide``: ``make ci-wide`` (``make LEVEL=freeport_azr_wide
dplace`` with the floorplan check, its failure test, the early sign-off run and the spare report) at
4 threads, with the RTL and scripts of commit 97d0fa6 and the defines ``FREEPORT_AZR_WIDE`` and
``FREEPORT_AZR_CLIPPED``. It decided the derivative's outline and showed that its floorplan closes
at placement with no RTL change. From a clean folder the whole of ``make ci-wide`` took 251 s
(synthesis 32 s, floorplan 4 s, pins 4 s, scan 4 s, power grid 5 s, global placement 127 s,
detailed placement 43 s). A second clean run of the committed tree under a heavier load took 297 s
and gave every figure below again.

Synthesis and outline
---------------------

Sign-off's size check reads 31,390 logic cells (buffers and ties aside) and 5,188 registers in the
synthesized netlist, beside the plan's estimate of about 31,500 at ``TAPS`` = 6 and the speed
grade's 31,359 and 5,157. The extra registers are the wider bin counters, addresses and blind
bounds. The floorplan stage counts 558,128 um2 of standard cells with their ties and
1,263,161 um2 of SRAMs, which at 52% and 1.5:1 gives the core that the settings now hold fixed::

    cells 37397 (31390 without ties), cell area 558128 um2, macro area 1263161 um2
    core 2290.56 x 1527.12 um (fixed), 2290.56 x 1527.12 um from this netlist, utilization 52.1%
    die 2310.72 x 1549.80 um, 3581154 um2, width/height 1.491

.. list-table:: Outline against the locked limits
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R34
     - Limit
   * - Die area
     - 3,581,154 um2
     - 3,520,000 to 3,640,000 um2
   * - Die width / height
     - 1.491
     - 1.485 to 1.515
   * - Utilization at the floorplan
     - 52.1%
     - 52 +- 1% (floorplan check)

Floorplan
---------

The band between the two bank rows is 790 um between pin edges, the multiply-accumulate array has
368 um between W0 and W1, and the north-east corner is 543 x 358 um. The floorplan check passed
every item, and failed as it should on a copy with ``g_bank[4]`` turned upright::

    ok   bank orientation                   south MX MX MX MX, north R0 R0 R0 R0
    ok   gaps between neighbours            20.16 20.16 20.16 20.16 20.16 20.16 um (gap 20.0, up to +1)
    ok   weight SRAM orientation            {u_weights.u_sram_w1.u_macro MX} {u_weights.u_sram_w0.u_macro R0}
    ok   read capture within 50 um          23 23 23 23 24 24 24 24 um
    ok   scan flops                         5261 scan flops, 0 without scan

Two faults of the first cut were found and fixed before the run that is recorded:

* Detailed placement pulled the read-capture registers up to 127 um from their pins, into the open
  band toward their read buses, and the check failed. At the released levels the 60 um channels leave
  no room for that. The derivative keeps them fixed under their pins through detailed placement.
* From the released levels' grid origin the capture registers of W0 and W1 lay 231 um from the
  nearest spare cluster, over the 200 um reach. The derivative's grid keeps the pitch and the
  datapath stride and starts at (85, 82) um, which puts a row of clusters just beyond each weight
  SRAM's pin keep-out. The field has 73 clusters (51 datapath, 15 north, 7 south) and 10 clock
  gates, 2.94% of the cell area, and the farthest register lies 176 um from a cluster.

Placement
---------

Placed timing with ideal clocks at the slow corner, 5% OCV and 0.26 ns of uncertainty::

    3_2_dplace: setup wns 0.289 ns, tns 0.00 ns (slow); hold wns 0.089 ns (fast)

The worst path is the history read, alike on every bank, as the plan expected (+0.3 ns before the
tree). The read-path report at placement (``make wide-read-paths``)::

    macro                                clock  to_out    wire capture    skew  margin   slack  endpoint
    g_bank[0].u_bank.u_sram.u_macro      0.000   7.627   0.000   0.000   0.000   0.594   0.289  g_bank[0].u_bank.read_data[5]$_DFF_P_/D
    g_bank[7].u_bank.u_sram.u_macro      0.000   7.627   0.000   0.000   0.000   0.594   0.289  g_bank[7].u_bank.read_data[5]$_DFF_P_/D
    u_weights.u_sram_w0.u_macro          0.000   5.538   0.000   0.000   0.000   0.594   2.378  u_weights.capture0[17]$_DFF_P_/D

.. list-table:: Worst setup path by class at placement
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Slack (ns)
   * - History read, ``A_DOUT[5]`` to ``read_data[5]`` (all eight banks)
     - +0.289
   * - AHB read data, ``u_crossings.g_count[15].u_sync.q`` to ``hrdata[1]``
     - +0.371
   * - Weights to partial products, ``u_taps.weights[87]`` to ``u_mac.partial_sum_i[178]``
     - +1.250
   * - Capture to tap selector, ``g_bank[3].read_data[5]`` to ``u_taps.taps[165]``
     - +3.538

The placed standard-cell area is 698,250 um2, with buffers, port buffers and the spare field. No
path called for an RTL change. The AHB read-data path moved between +0.09 and +0.37 ns over the
trial placements of the first cut: its read multiplexer is dominated by wire, and one
``sg13g2_nor4_1`` drives 59 fF (1.36 ns). It is to be watched after the clock tree. The early
sign-off run on the placed database gave SIGNOFF PARTIAL with ``lock``, ``sdc``, ``constrained``
and ``exceptions`` passed.

Density
-------

Cell density per 100 um tile of the placed layout, in percent of the area outside macros and
keep-outs (``make wide-pictures``; x and y in um from the core's lower left corner, ``--`` for a tile
under a macro)::

               0  100  200  300  400  500  600  700  800  900 1000 1100 1200 1300 1400 1500 1600 1700 1800 1900 2000 2100 2200
       1500   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --    0   10    7    0    0    0
       1400   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --    5   12    3    2    1    3
       1300   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   41   43   45   42   37   33
       1200   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   56   50   51   53   55   49
       1100   15   23   16   26   26   35   43   49   45   47   46   44   40   40   45   43   49   53   50   55   50   52   50
       1000    1    3    2    2   15   37   48   48   49   51   --   --   --   --   --   --   58   48   50   49   51   50   46
        900    3    0    1   11   40   43   41   44   48   42   50   43   57   54   61   66   53   53   49   55   54   53   53
        800   28   17   12   34   45   43   47   49   46   40   42   41   42   46   55   56   59   48   45   49   54   48   46
        700    5    8   25   32   41   40   43   39   46   48   43   44   42   42   47   55   60   49   47   46   35   33   26
        600    3    0   26   42   44   47   42   41   44   41   49   44   47   46   50   49   51   42   44   52   52   51   53
        500    1    1    7   22   42   44   50   45   46   43   --   --   --   --   --   --   44   44   42   48   54   56   51
        400   10   19   14   17   37   44   43   41   43   46   49   40   41   46   41   45   50   42   42   33   46   49   43
        300   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --    7    1    2    1    0    3
        200   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --    0    3    0    0    3    0
        100   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --   --    0    0    0    0    0    0
          0    8    0    0    6    0    6    0    4    2    0    6    1    7    0    0    6    0    3    0    2    1    0    3
    43865 cells, densest tile 66 % at (1500, 900)

The band is filled evenly at 40 to 60%, with the densest tile at 66%. The south-east corner (east of
the south row) and the top 130 um of the north-east corner are nearly empty, the AHB unit spills
below W0 to the middle of the band, and the multiply-accumulate logic sits west of W0 and W1 rather
than between them. None of these costs timing at placement. They are inputs for the clock tree and
routing.

.. figure:: pictures/r34_wide_placed.png

   The placed derivative with the registers of each unit and the spare clusters highlighted (R34)

Not run in R34: scan chain stitching (it follows detailed placement), the clock tree, routing and
any sign-off check beyond the early run.
