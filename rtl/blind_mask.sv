module blind_mask
    import freeport_azr_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic [511:0] interval,
    input  logic [19:0]  delay,
    input  logic [9:0]   blank,
    input  logic [5:0]   seqlen,
    input  logic         pulse_start,
    input  logic [2:0]   start_slot,
    input  logic [4:0]   start_position,
    input  logic [BIN_BITS-1:0] next_bin,
    output logic [7:0]   blind
);

    logic              busy;
    logic [2:0]        target_slot;
    logic [4:0]        index;
    logic [4:0]        last_index;
    logic [5:0]        fetched;
    logic              term_valid;
    logic [15:0]       term;
    logic [5:0]        summed;
    logic [20:0]       sum;
    logic signed [20:0] threshold;
    logic              found;
    logic [20:0]       crossing;
    logic              finish;
    logic signed [21:0] offset;
    logic              store;
    logic [BIN_BITS:0] low_next;
    logic [BIN_BITS:0] high_next;
    logic signed [22:0] offset_end;
    logic [BIN_BITS:0] low [8];
    logic [BIN_BITS:0] high [8];

    // the sequence wraps at L, values above 32 act as 32
    assign last_index = (seqlen[5] || seqlen[4:0] == 5'd0) ? 5'd31 : seqlen[4:0] - 5'd1;

    // running sum of the intervals after the pulse's transmit
    // C(m) never falls, so the first sum over D - B is C(m*). terms are fetched, summed and
    // compared in three stages, and the sum is caught at the first compare that passes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            target_slot <= 3'd0;
            index       <= 5'd0;
            fetched     <= 6'd0;
            term_valid  <= 1'b0;
            summed      <= 6'd0;
            sum         <= 21'd0;
            found       <= 1'b0;
            finish      <= 1'b0;
            store       <= 1'b0;
        end else if (!run) begin
            busy       <= 1'b0;
            term_valid <= 1'b0;
            finish     <= 1'b0;
            store      <= 1'b0;
        end else if (pulse_start) begin
            busy        <= 1'b1;
            target_slot <= start_slot;
            index       <= start_position;
            fetched     <= 6'd0;
            term_valid  <= 1'b0;
            summed      <= 6'd0;
            sum         <= 21'd0;
            found       <= 1'b0;
            finish      <= 1'b0;
            store       <= 1'b0;
        end else begin
            term_valid <= busy && !fetched[5];
            if (busy && !fetched[5]) begin
                fetched <= fetched + 6'd1;
                index   <= (index == last_index) ? 5'd0 : index + 5'd1;
            end
            if (term_valid) begin
                sum    <= sum + 21'(term);
                summed <= summed + 6'd1;
            end
            if (busy && summed != 6'd0 && !found && $signed({1'b0, sum}) > threshold) begin
                found <= 1'b1;
            end
            finish <= busy && !finish && (summed[5] || (summed != 6'd0 && $signed({1'b0, sum}) > threshold));
            if (finish) begin
                busy <= 1'b0;
            end
            store <= finish;
        end
    end

    // every register that takes table data is enabled by RUN, which qualifies the crossing
    always_ff @(posedge clk) begin
        if (run) begin
            term   <= interval[16*index +: 16];
            offset <= $signed({1'b0, crossing}) - $signed({2'b00, delay});
        end
        if (run && pulse_start) begin
            threshold <= $signed({1'b0, delay}) - $signed({11'd0, blank});
        end
        if (busy && !found) begin
            crossing <= sum;
        end
    end

    // blind interval, clipped to the sub-swath
    assign offset_end = offset + $signed({13'd0, blank});

    always_comb begin
        if (offset < 0) begin
            low_next = '0;
        end else if (offset > 22'(signed'(BINS))) begin
            low_next = (BIN_BITS+1)'(BINS);
        end else begin
            low_next = offset[BIN_BITS:0];
        end
        if (offset_end < 0) begin
            high_next = '0;
        end else if (offset_end > 23'(signed'(BINS))) begin
            high_next = (BIN_BITS+1)'(BINS);
        end else begin
            high_next = offset_end[BIN_BITS:0];
        end
    end

    always_ff @(posedge clk) begin
        if (run && store) begin
            low[target_slot]  <= found ? low_next : '0;
            high[target_slot] <= found ? high_next : '0;
        end
    end

    // blind bit of every slot for the bin to be issued
    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            blind[s] <= ({1'b0, next_bin} >= low[s]) && ({1'b0, next_bin} < high[s]);
        end
    end

endmodule
