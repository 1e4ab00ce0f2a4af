module output_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sample_valid,
    input  logic        sample_sol,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic        az_ready,
    output logic        az_valid,
    output logic        az_sol,
    output logic [15:0] az_i,
    output logic [15:0] az_q,
    output logic        credit
);

    // the head register and 15 stored entries make the 16 credits of the line sequencer
    localparam int STORED = 15;

    logic [32:0] entry [STORED];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [3:0]  count;
    logic        pop;
    logic        head_free;
    logic        store;
    logic        advance;
    logic        head_load;
    logic        head_clk;
    logic [STORED-1:0] entry_clk;

    // A sample is stored whenever the head is occupied, even if the head pops in the same
    // cycle. the pop then takes the sample straight to the head and skips its stored copy, so
    // az_ready never reaches an entry's clock gate.
    assign pop       = az_valid && az_ready;
    assign head_free = !az_valid || az_ready;
    assign store     = sample_valid && (az_valid || count != 4'd0);
    assign advance   = head_free && (count != 4'd0 || store);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 4'd0;
            az_valid      <= 1'b0;
            credit        <= 1'b0;
        end else begin
            // the credit goes back a cycle after the pop, so az_ready stays local
            credit <= pop;
            if (store) begin
                write_pointer <= (write_pointer == 4'(STORED - 1)) ? 4'd0 : write_pointer + 4'd1;
            end
            if (advance) begin
                read_pointer <= (read_pointer == 4'(STORED - 1)) ? 4'd0 : read_pointer + 4'd1;
            end
            count <= count + 4'(store) - 4'(advance);
            if (head_free) begin
                az_valid <= count != 4'd0 || sample_valid;
            end
        end
    end

    // head register, straight to the ports
    assign head_load = head_free && (count != 4'd0 || sample_valid);

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            az_sol <= 1'b0;
            az_i   <= 16'd0;
            az_q   <= 16'd0;
        end else if (count != 4'd0) begin
            {az_sol, az_i, az_q} <= entry[read_pointer];
        end else begin
            {az_sol, az_i, az_q} <= {sample_sol, sample_i, sample_q};
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(store && count == 4'(STORED) && !advance))
            else $error("output buffer overflow");
        end
    end

    // stored entries
    for (genvar e = 0; e < STORED; e++) begin : g_entry
        logic [32:0] stored;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (store && write_pointer == 4'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        always_ff @(posedge entry_clk[e]) begin
            stored <= {sample_sol, sample_i, sample_q};
        end

        assign entry[e] = stored;
    end

endmodule
