// Liberty gives the integrated clock gates as a state table, which yosys does not turn into
// a model, so these two are written out here.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);

    output GCLK;
    input  GATE;
    input  CLK;

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE;
    end

    assign GCLK = CLK & enable;

endmodule
