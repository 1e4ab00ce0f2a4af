`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam int HEAD = 16;
    localparam int PATTERN = 64;
    localparam real PERIOD = 40.0;

    logic       clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;

    // both clock ports from one 25 MHz shift clock, resets released and bypassed
    freeport_azr dut (
        .clk_dsp   (clk),
        .clk_fab   (clk),
        .rst_dsp_n (1'b1),
        .rst_fab_n (1'b1),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .rx_valid  (1'b0),
        .rx_sol    (1'b0),
        .rx_pulse  (5'd0),
        .rx_i      (16'd0),
        .rx_q      (16'd0),
        .az_ready  (1'b0),
        .hsel      (1'b0),
        .haddr     (12'd0),
        .htrans    (2'd0),
        .hwrite    (1'b0),
        .hsize     (3'd0),
        .hburst    (3'd0),
        .hprot     (4'd0),
        .hmastlock (1'b0),
        .hwdata    (32'd0),
        .hready    (1'b1)
    );

    int expected [CHAINS];
    int length [CHAINS];
    int checked [CHAINS];
    bit wrong [CHAINS];
    int flops = -1;
    int limit = 20000;
    int failures = 0;

    // Each chain gets its own pattern: a single one at position chain + 2 of a 16-bit head,
    // then 0011 repeated up to 64 bits. The head shows a length off by a multiple of four and a
    // crossed chain. Zeros follow, so that only the pattern toggles flops and the logic behind
    // them, which keeps the run short.
    function automatic logic pattern_bit(int chain, int index);
        if (index < HEAD) begin
            return index == chain + 2;
        end
        if (index < PATTERN) begin
            return ((index - HEAD) >> 1) & 1;
        end
        return 1'b0;
    endfunction

    function automatic void fail(string reason);
        failures++;
        if (failures <= 20) begin
            $display("SCAN FAIL %s", reason);
        end
    endfunction

    always #(PERIOD / 2) clk = ~clk;

    // Step i drives bit i at 10 ns and the clock takes it at 20 ns (rising) or 40 ns
    // (falling). scan_out is read at 15 ns, between the two, so that a chain of length L
    // shows bit i - L at step i, whichever edge it shifts on. Every flop starts unknown, and
    // the first known bit at scan_out gives the length.
    initial begin
        int step;
        int done;
        int total;
        logic value;
        string lengths;

        for (int c = 0; c < CHAINS; c++) begin
            int listed;
            listed = -1;
            void'($value$plusargs($sformatf("length%0d=%%d", c), listed));
            expected[c] = listed;
            length[c] = -1;
            checked[c] = 0;
            wrong[c] = 1'b0;
        end
        void'($value$plusargs("flops=%d", flops));
        void'($value$plusargs("limit=%d", limit));

        done = 0;
        for (step = 0; step < limit && done < CHAINS; step++) begin
            #10;
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = pattern_bit(c, step);
            end
            #5;
            done = 0;
            for (int c = 0; c < CHAINS; c++) begin
                value = scan_out[c];
                if (length[c] < 0 && !$isunknown(value)) begin
                    length[c] = step;
                end
                if (length[c] >= 0 && !wrong[c] && checked[c] < PATTERN) begin
                    if (value !== pattern_bit(c, step - length[c])) begin
                        fail($sformatf("chain %0d: scan_out %b at shift %0d, where bit %0d of its pattern (%b) was due",
                                       c, value, step, step - length[c], pattern_bit(c, step - length[c])));
                        wrong[c] = 1'b1;
                    end
                    checked[c]++;
                end
                if (wrong[c] || checked[c] >= PATTERN) begin
                    done++;
                end
            end
            #(PERIOD - 15);
        end

        lengths = "";
        total = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] < 0) begin
                fail($sformatf("chain %0d: scan_out still unknown after %0d shifts", c, limit));
            end else if (length[c] == 0) begin
                fail($sformatf("chain %0d: scan_out known before the first shift", c));
            end else if (expected[c] >= 0 && length[c] != expected[c]) begin
                fail($sformatf("chain %0d: length %0d, listed as %0d", c, length[c], expected[c]));
            end else if (!wrong[c] && checked[c] < PATTERN) begin
                fail($sformatf("chain %0d: only %0d bits of the pattern in %0d shifts", c, checked[c], limit));
            end
            if (length[c] < 0) begin
                $display("SCAN chain %0d: no length", c);
            end else if (wrong[c]) begin
                $display("SCAN chain %0d: length %0d, pattern wrong", c, length[c]);
            end else begin
                $display("SCAN chain %0d: length %0d", c, length[c]);
            end
            if (c == 0) begin
                lengths = $sformatf("%0d", length[c]);
            end else begin
                lengths = $sformatf("%s %0d", lengths, length[c]);
            end
            total += length[c] > 0 ? length[c] : 0;
        end

        if (flops >= 0 && total != flops) begin
            fail($sformatf("the chains hold %0d flops, the netlist has %0d", total, flops));
        end

        if (failures == 0) begin
            $display("SCAN PASS chains of %s flops, %0d shifts", lengths, step);
        end else begin
            $display("SCAN FAIL %0d failures, chains of %s flops", failures, lengths);
        end
        $finish;
    end

endmodule
