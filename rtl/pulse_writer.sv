module pulse_writer
    import freeport_azr_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic        rx_sol,
    input  logic [4:0]  rx_pulse,
    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,
    input  logic        run,
    input  logic [5:0]  seqlen,
    input  logic        line_busy,
    input  logic [2:0]  line_slot,
    input  logic        line_queued,
    input  logic [2:0]  queued_slot,
    output logic        run_start,
    output logic [7:0]  write_enable,
    output logic [BIN_BITS-1:0] write_address,
    output logic [31:0] write_data,
    output logic [7:0]  written,
    output logic        pulse_start,
    output logic        pulse_complete,
    output logic [2:0]  slot,
    output logic [4:0]  position,
    output logic        pulse_error,
    output logic        frame_error
);

    logic        main_valid;
    logic        main_sol;
    logic [4:0]  main_pulse;
    logic [15:0] main_i;
    logic [15:0] main_q;
    logic        skid_valid;
    logic        skid_sol;
    logic [4:0]  skid_pulse;
    logic [15:0] skid_i;
    logic [15:0] skid_q;
    logic        port_take;
    logic        advance;
    logic        skid_valid_next;

    localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(BINS - 1);

    logic        run_seen;
    logic        pulse_seen;
    logic [BIN_BITS:0] bin_count;
    logic        in_range;
    logic        hold;
    logic        start;
    logic        beat;
    logic        surplus;
    logic        cut;
    logic [2:0]  next_slot;
    logic        next_in_range;

    // input register and skid
    assign port_take = rx_valid && rx_ready;
    assign advance = !main_valid || !(run && main_sol && hold);
    assign skid_valid_next = advance ? 1'b0 : (skid_valid || port_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            rx_ready   <= 1'b0;
        end else begin
            if (advance) begin
                main_valid <= skid_valid || port_take;
            end
            skid_valid <= skid_valid_next;
            rx_ready   <= !skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            main_sol   <= skid_valid ? skid_sol : rx_sol;
            main_pulse <= skid_valid ? skid_pulse : rx_pulse;
            main_i     <= skid_valid ? skid_i : rx_i;
            main_q     <= skid_valid ? skid_q : rx_q;
        end
        if (!skid_valid) begin
            skid_sol   <= rx_sol;
            skid_pulse <= rx_pulse;
            skid_i     <= rx_i;
            skid_q     <= rx_q;
        end
    end

    // hold pulse N+2 while lines of N or older remain
    // only the pulse being written may still own lines. after RUN rises no pulse of the new run
    // exists yet, so a line left over from the last run holds the first one.
    assign hold = (line_busy && !(pulse_seen && line_slot == slot))
               || (line_queued && !(pulse_seen && queued_slot == slot));

    // beat decode
    assign start   = main_valid && run && main_sol && !hold;
    assign beat    = main_valid && run && !main_sol && pulse_seen && !bin_count[BIN_BITS];
    assign surplus = main_valid && run && !main_sol && pulse_seen && bin_count[BIN_BITS];
    assign cut     = start && pulse_seen && !bin_count[BIN_BITS];

    assign next_slot = pulse_seen ? slot + 3'd1 : 3'd0;
    assign next_in_range = seqlen[5] || (main_pulse < seqlen[4:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_seen <= 1'b0;
        end else begin
            run_seen <= run;
        end
    end

    assign run_start = run && !run_seen;

    // pulse numbering
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_seen <= 1'b0;
            bin_count  <= '0;
            slot       <= 3'd0;
            position   <= 5'd0;
            in_range   <= 1'b0;
        end else if (!run) begin
            pulse_seen <= 1'b0;
        end else if (start) begin
            pulse_seen <= 1'b1;
            bin_count  <= (BIN_BITS+1)'(1);
            slot       <= next_slot;
            position   <= main_pulse;
            in_range   <= next_in_range;
        end else if (beat) begin
            bin_count  <= bin_count + (BIN_BITS+1)'(1);
        end
    end

    // history write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 8'd0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                write_enable[b] <= (start && next_slot == 3'(b)) || (beat && slot == 3'(b));
            end
        end
    end

    always_ff @(posedge clk) begin
        write_address <= start ? '0 : bin_count[BIN_BITS-1:0];
        write_data    <= {main_i, main_q};
    end

    // written bits and pulse events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written        <= 8'd0;
            pulse_start    <= 1'b0;
            pulse_complete <= 1'b0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (run_start || (start && next_slot == 3'(b))) begin
                    written[b] <= 1'b0;
                end else if (beat && bin_count[BIN_BITS-1:0] == LAST_BIN && in_range && slot == 3'(b)) begin
                    written[b] <= 1'b1;
                end
            end
            pulse_start    <= start;
            pulse_complete <= beat && bin_count[BIN_BITS-1:0] == LAST_BIN;
        end
    end

    // sticky errors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_error <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            pulse_error <= (pulse_error && !run_start) || (start && !next_in_range);
            frame_error <= (frame_error && !run_start) || cut || surplus;
        end
    end

endmodule
