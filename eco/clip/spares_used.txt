# spares used by the CLIPPED fix (eco/clip_fix.tcl), at every level that has it

# clip detect of I, cluster 40
spare_40_nand4    bits 19 to 16 of sum_i not all ones
spare_40_nor4     bits 19 to 16 of sum_i all zeros
spare_40_inv_0    not all zeros
spare_40_mux      selected by bit 15: clip_i

# clip detect of Q and the sticky flag, cluster 37
spare_37_nand4    bits 19 to 16 of sum_q not all ones
spare_37_nor4     bits 19 to 16 of sum_q all zeros
spare_37_inv_0    not all zeros
spare_37_mux      selected by bit 15: clip_q
spare_37_o21ai    not (valid and clipped)
spare_37_nand2_0  not (flag and not RUN rising)
spare_37_nand2_1  next flag
spare_37_flop     sticky flag on clk_dsp
spare_37_buffer   repeater of the crossing

# RUN rising, the synchronizer and the read data, clusters 14 and 11
spare_14_inv_0    logic 1 for the clk_fab group's gate enable
spare_14_inv_1    not run_seen
spare_14_nand2_0  not RUN rising
spare_14_buffer   repeater of not RUN rising
spare_14_flop     synchronizer, first register
spare_11_flop     synchronizer, second register
spare_14_nand2_1  not (STATUS addressed and flag)
spare_14_and2     joined input of the hrdata[7] NAND
spare_14_diode_0  antenna diode of the crossing

# repeaters of not RUN rising on its way to cluster 37
spare_23_buffer   repeater of not RUN rising
spare_26_buffer   repeater of not RUN rising
spare_28_buffer   repeater of not RUN rising
spare_34_buffer   repeater of not RUN rising

# clock enables
spare_33_inv_0    logic 1 for the clk_dsp group's gate enable
spare_gate_6      gate of the clk_dsp group of clusters 27, 28, 31, 33, 37, 40 and 56
spare_gate_1      gate of the clk_fab group of clusters 11, 13, 14, 19 and 49
