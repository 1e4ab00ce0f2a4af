module line_sequencer
    import freeport_azr_pkg::*;
#(
    parameter int TAPS = 6
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          run,
    input  logic          weights_valid,
    input  logic [1023:0] schedule,
    input  logic          pulse_complete,
    input  logic [2:0]    complete_slot,
    input  logic [4:0]    complete_position,
    input  logic [7:0]    written,
    input  logic          credit,
    output logic          issue,
    output logic [BIN_BITS-1:0] next_bin,
    output logic          line_load,
    output logic [12:0]   load_fields,
    output logic [2:0]    load_slot,
    output logic          line_busy,
    output logic [2:0]    line_slot,
    output logic          line_queued,
    output logic [2:0]    queued_slot,
    output logic          read_valid,
    output logic          read_sol,
    output logic [BIN_BITS-1:0] read_address,
    output logic [7:0]    read_enable,
    output logic          active
);

    localparam logic [4:0] BUFFER_DEPTH = 5'd16;
    localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(BINS - 1);

    // With six taps a grown window takes every candidate, so the side bit (bit 8 of a line's
    // fields) changes nothing and is not queued.
    localparam int KEPT_BITS = (TAPS < 6) ? 13 : 12;

    logic [1:0]  entry_count;
    logic [12:0] entry_line0;
    logic [12:0] entry_line1;
    logic [7:0]  candidates;
    logic        lines_start;
    logic        take_queued;
    logic        queued_two;
    logic [KEPT_BITS-1:0] queued_fields0;
    logic [KEPT_BITS-1:0] queued_fields1;
    logic        line_active;
    logic        second_waiting;
    logic [KEPT_BITS-1:0] second_fields;
    logic [BIN_BITS-1:0] bin;
    logic [4:0]  credits;

    // take a complete pulse
    // the slots of P-6 to P are every slot but that of P+1.
    assign entry_count = schedule[32*complete_position+30 +: 2];
    assign entry_line0 = schedule[32*complete_position +: 13];
    assign entry_line1 = schedule[32*complete_position+16 +: 13];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            candidates[b] = (complete_slot + 3'd1 != 3'(b));
        end
    end

    assign lines_start = run
                      && (entry_count != 2'd0)
                      && ((written & candidates) == candidates);

    // start a line
    // WEIGHTS_VALID is judged when a queued pulse is taken, and a pulse taken while it is 0
    // is dropped with no line.
    assign take_queued = !line_active && run && !second_waiting && line_queued;
    assign line_load   = (!line_active && run && second_waiting) || (take_queued && weights_valid);
    assign load_fields = restore_fields(second_waiting ? second_fields : queued_fields0);
    assign load_slot   = second_waiting ? line_slot : queued_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_queued    <= 1'b0;
            queued_slot    <= 3'd0;
            queued_two     <= 1'b0;
            second_waiting <= 1'b0;
            line_slot      <= 3'd0;
        end else begin
            if (!run) begin
                line_queued    <= 1'b0;
                second_waiting <= 1'b0;
            end else if (line_load) begin
                line_slot <= load_slot;
                if (second_waiting) begin
                    second_waiting <= 1'b0;
                end else begin
                    line_queued    <= 1'b0;
                    second_waiting <= queued_two;
                end
            end else if (take_queued) begin
                line_queued <= 1'b0;
            end
            if (pulse_complete && lines_start) begin
                line_queued <= 1'b1;
                queued_slot <= complete_slot;
                queued_two  <= entry_count[1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (run && pulse_complete) begin
            queued_fields0 <= kept_fields(entry_line0);
            queued_fields1 <= kept_fields(entry_line1);
        end
        if (line_load && !second_waiting) begin
            second_fields <= queued_fields1;
        end
    end

    // bin issue, one a cycle while the output buffer has room
    assign issue    = line_active && credits != 5'd0;
    assign next_bin = issue ? bin + BIN_BITS'(1) : bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_active <= 1'b0;
            bin         <= '0;
            credits     <= BUFFER_DEPTH;
        end else begin
            if (line_load) begin
                line_active <= 1'b1;
            end else if (issue && bin == LAST_BIN) begin
                line_active <= 1'b0;
            end
            bin     <= next_bin;
            credits <= credits - 5'(issue) + 5'(credit);
        end
    end

    assign line_busy = line_active || second_waiting;

    // stage S0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            read_sol    <= 1'b0;
            read_enable <= 8'd0;
        end else begin
            read_valid <= issue;
            read_sol   <= issue && bin == '0;
            for (int b = 0; b < 8; b++) begin
                read_enable[b] <= issue && (line_slot + 3'd1 != 3'(b));
            end
        end
    end

    always_ff @(posedge clk) begin
        read_address <= bin;
    end

    // status for IDLE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= run || line_busy || line_queued || credits != BUFFER_DEPTH;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(pulse_complete && line_queued))
            else $error("pulse complete while the last one is still queued");
        end
    end

    function automatic logic [KEPT_BITS-1:0] kept_fields(input logic [12:0] fields);
        if (TAPS < 6) begin
            return KEPT_BITS'(fields);
        end
        return KEPT_BITS'({fields[12:9], fields[7:0]});
    endfunction

    function automatic logic [12:0] restore_fields(input logic [KEPT_BITS-1:0] kept);
        if (TAPS < 6) begin
            return 13'(kept);
        end
        return {kept[KEPT_BITS-1 -: 4], 1'b0, kept[7:0]};
    endfunction

endmodule
