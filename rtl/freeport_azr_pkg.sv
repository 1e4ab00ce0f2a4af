package freeport_azr_pkg;

    // range bins of a pulse and of a line
`ifdef FREEPORT_AZR_WIDE
    localparam int BINS = 1024;
`else
    localparam int BINS = 512;
`endif
    localparam int BIN_BITS = $clog2(BINS);

endpackage
