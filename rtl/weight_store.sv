module weight_store (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        fabric_rst_n,
    input  logic        scan_en,
    input  logic        issue,
    input  logic        read_valid,
    input  logic [7:0]  read_address,
    input  logic        request,
    input  logic        request_op,
    input  logic [7:0]  request_index,
    input  logic [95:0] request_data,
    output logic        acknowledge,
    output logic [95:0] readback_data,
    output logic [95:0] weight_data
);

    logic        request_seen;
    logic        request_taken;
    logic        take;
    logic        orphan;
    logic        pending;
    logic        hold_op;
    logic [7:0]  hold_index;
    logic [95:0] hold_data;
    logic        load_issue;
    logic        readback_s1;
    logic        readback_s2;
    logic        read_any;

    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [7:0]  sram_address;
    logic [47:0] sram_din0;
    logic [47:0] sram_din1;
    logic [47:0] sram_dout0;
    logic [47:0] sram_dout1;
    logic        capture_enable;
    logic        capture_clk0;
    logic        capture_clk1;
    logic [47:0] capture0;
    logic [47:0] capture1;

    // request toggle, one stage after the synchronizer
    // while the fabric reset copy is low the toggle is followed but not taken, because a
    // fabric reset clears the request register and that change must not read as a request.
    // A set taken before a fabric reset is still written, but its acknowledge is dropped
    // (orphan), and a new request waits until that write or readback has passed the point
    // where it would have toggled the acknowledge, its issue cycle included.
    assign take = fabric_rst_n
               && (request_seen != request_taken)
               && !pending
               && !load_issue
               && !readback_s1
               && !readback_s2;

    // every register of the write path asserts reset on a clock edge only
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            request_seen  <= 1'b0;
            request_taken <= 1'b0;
            orphan        <= 1'b0;
            pending       <= 1'b0;
            load_issue    <= 1'b0;
            readback_s1   <= 1'b0;
            readback_s2   <= 1'b0;
            acknowledge   <= 1'b0;
        end else begin
            request_seen <= request;
            if (!fabric_rst_n || take) begin
                request_taken <= request_seen;
            end
            if (take) begin
                orphan <= 1'b0;
            end else if (!fabric_rst_n) begin
                orphan <= 1'b1;
            end
            if (take) begin
                pending <= 1'b1;
            end else if (pending && !issue) begin
                pending <= 1'b0;
            end
            load_issue  <= pending && !issue;
            readback_s1 <= load_issue && hold_op;
            readback_s2 <= readback_s1;
            // the fabric end restarts from 0 after its reset, so this end does too
            if (!fabric_rst_n) begin
                acknowledge <= 1'b0;
            end else if (((load_issue && !hold_op) || readback_s2) && !orphan) begin
                acknowledge <= !acknowledge;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            hold_op <= 1'b0;
        end else if (take) begin
            hold_op <= request_op;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            hold_index <= request_index;
            hold_data  <= request_data;
        end
    end

    // macro inputs on the falling edge, no reset as in the history banks
    // A load or readback goes only into a cycle in which no history read was issued.
    always_ff @(negedge clk) begin
        sram_men     <= read_valid | load_issue;
        sram_wen     <= load_issue & !hold_op;
        sram_ren     <= read_valid | (load_issue & hold_op);
        sram_address <= load_issue ? hold_index : read_address;
        sram_din0    <= hold_data[47:0];
        sram_din1    <= hold_data[95:48];
    end

    sram_256x48 u_sram_w0 (
        .clk  (clk),
        .men  (sram_men),
        .wen  (sram_wen),
        .ren  (sram_ren),
        .addr (sram_address),
        .din  (sram_din0),
        .dout (sram_dout0)
    );

    sram_256x48 u_sram_w1 (
        .clk  (clk),
        .men  (sram_men),
        .wen  (sram_wen),
        .ren  (sram_ren),
        .addr (sram_address),
        .din  (sram_din1),
        .dout (sram_dout1)
    );

    // read capture at each macro
    assign read_any = read_valid || (load_issue && hold_op);

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            capture_enable <= 1'b0;
        end else begin
            capture_enable <= read_any;
        end
    end

    clock_gate u_capture_gate0 (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk0)
    );

    clock_gate u_capture_gate1 (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk1)
    );

    always_ff @(posedge capture_clk0) begin
        capture0 <= sram_dout0;
    end

    always_ff @(posedge capture_clk1) begin
        capture1 <= sram_dout1;
    end

    assign weight_data = {capture1, capture0};

    // read-back copy, held until the next readback
    always_ff @(posedge clk) begin
        if (readback_s2) begin
            readback_data <= weight_data;
        end
    end

    always @(posedge clk) begin
        if (rst_sync_n) begin
            assert (!(read_valid && load_issue))
            else $error("weight load issued with a history read");
        end
    end

endmodule
