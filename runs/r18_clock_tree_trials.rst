Clock tree trials: buffer sizes against skew (R18)
==================================================

R18 is a set of clock tree stages (``flow/cts.tcl``) on the stitched placement of release 1.0
(``3_1_stitch.odb``, the same database in every trial), each judged by the stage's own tree report
and by ``scripts/clock_power.tcl``. The power is an estimate at the typical corner with the
placement's wires and the activity of release 1.0's sign-off workload run (R17), matched by pin
name. Release 1.0's own clock tree stage gives 55.5 mW there, against the 55.6 mW that sign-off
measured on its routed layout.

In release 1.0 the tree builder used ``sg13g2_buf_16`` at every level, whatever the load::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

so 1,456 ``sg13g2_buf_16`` drew 18.0 of the 19.0 mW of tree buffers at this stage. Most of the
rest is the 459 ``sg13g2_inv_4`` clones that each drive one falling-edge register.

Trials
------

Skew and insertion are those of ``clk_dsp`` at the slow corner in the stage's report. The limits
are 0.6 and 3.0 ns on the final layout, where release 1.0 read 0.07 ns more skew than at this stage.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 10 10 10

   * - Trial
     - Tree
     - Skew (ns)
     - Insertion (ns)
     - Power (mW)
     - Tree buffers (mW)
     - Cell area (um2)
   * - 1.0
     - Release 1.0: ``sg13g2_buf_16`` throughout, ``sg13g2_inv_4`` clones
     - 0.430
     - 2.407
     - 55.5
     - 19.0
     - 736,198
   * - T1
     - Builder with ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` tree levels
     - 0.595
     - 2.655
     - 51.0
     - 15.0
     - 723,018
   * - T2
     - Builder with ``sg13g2_buf_4`` leaves and tree levels
     - 0.828
     - 3.023
     - 50.8
     - 14.8
     - 721,086
   * - T3
     - As T1, with ``sg13g2_buf_8`` roots of the gated branches
     - 0.820
     - 2.807
     - 47.7
     - 11.7
     - 701,349
   * - T4
     - As T2, with ``sg13g2_buf_4`` roots
     - 0.972
     - 3.297
     - 46.0
     - 10.1
     - 692,448
   * - T5
     - Builder with ``sg13g2_buf_4`` leaves and ``sg13g2_buf_16`` above, then every buffer below a
       clock gate made ``sg13g2_buf_4``
     - 0.765
     - 2.798
     - 47.5
     - 11.6
     - 695,002
   * - T6
     - Sized to load (below), with one ``sg13g2_inv_4`` for up to eight falling-edge registers
     - 0.723
     - 2.731
     - 44.5
     - 8.4
     - 689,399
   * - T7
     - Sized to load, half-perimeter wires, ``sg13g2_buf_2`` / 4 / 8 up to 20 / 45 / 120 fF
     - 0.425
     - 2.438
     - 46.6
     - 10.3
     - 695,053
   * - T8
     - As T7, ``sg13g2_buf_4`` / 8 up to 30 / 80 fF
     - 0.399
     - 2.370
     - 48.4
     - 12.0
     - 704,140
   * - T9
     - As T7, up to 30 / 60 / 150 fF
     - 0.490
     - 2.502
     - 45.6
     - 9.3
     - 690,410
   * - T10
     - As T7, with wires from the placement estimate and tap drivers sized again
     - 0.411
     - 2.428
     - 47.0
     - 10.7
     - 698,738
   * - T11
     - As T10, each size up to 0.25 ns of delay: 37 / 45 / 145 fF
     - 0.355
     - 2.432
     - 46.6
     - 10.2
     - 695,585
   * - T12
     - As T10, up to 0.23 ns without ``sg13g2_buf_4``: 29 / 112 fF
     - 0.438
     - 2.428
     - 47.7
     - 11.4
     - 700,803

T6 to T12 drive each falling-edge register from an ``sg13g2_inv_2``, except T6 as stated. Two
further trials built the tree below the centre in one call of the builder with ``sg13g2_buf_16``
and the gated branches in a second call with smaller buffers. The second call stopped in the
builder's characterization (``CTS-0065 Normalized values in the LUT should be in the range``), so
neither reached a tree.

Diagnosis
---------

Smaller buffers from the builder itself (T1 to T5) cut the power but unbalanced the tree. The
builder balances with one characterized buffer, so a weak buffer at the end of a long branch wire
came out late. In T5, a leaf of the ungated register tree in channel A hung 970 um from its
``sg13g2_buf_16`` parent and drove eight ``sg13g2_inv_4`` inputs (90 fF), and its registers read
0.59 ns after the parent::

    g_bank[4].u_bank.sram_din[6]$_DFFE_NP_/CLK                  2.764 ns
      clkbuf_leaf_13_clk_dsp_centre_regs   sg13g2_buf_4   fo 8  2.701 ns at (36, 406)
      clkbuf_6_1__f_clk_dsp_centre_regs    sg13g2_buf_16  fo 7  2.111 ns at (651, 762)

In T3 the clock gates' own tree, built with ``sg13g2_buf_8``, spread their arrivals over 0.39 ns
against 0.16 ns with ``sg13g2_buf_16``. Sharing a falling-edge inverter among eight registers (T6)
delays those registers by the inverter's load, and they are already the latest class.

Sizing after the builder keeps its topology and balance. Each buffer gets the smallest size whose
slow-corner delay at its load stays near that of an ``sg13g2_buf_16``, leaves first, so that a
parent sees its children's smaller inputs. A tighter bound (T8, T12) gives less skew for more power,
a looser one (T9) the reverse. The half-perimeter wire of T7 understated a cluster's tree by up to
a third (design review DR-23), so T10 reads the wires from the placement estimate, and a macro
tap sizes its driver up again (DR-22). T11 sets every bound at the load at which the size's delay
reaches 0.25 ns, which also holds a leaf's slew to 0.14 ns at the slow corner. It gave the lowest
skew and the lowest power of the sized trees, and is the clock tree of release 1.1.

The power of T11 splits into 10.2 mW of tree buffers (1,483 buffers: 507 ``sg13g2_buf_2``, 203
``sg13g2_buf_4``, 678 ``sg13g2_buf_8``, 95 ``sg13g2_buf_16``), 0.6 mW of ``sg13g2_inv_2`` clones,
0.4 mW of clock gates, 14.7 mW of registers, 14.5 mW of SRAMs and 6.8 mW of other logic.

T7 was taken through the whole flow as R19 before T10 and T11 were tried (record "Clock tree sized
to load, first full pass (R19)").

Not tried here: changes to the RTL, such as clock gates for registers with enables, which would
reduce the 14.7 mW of the registers.
