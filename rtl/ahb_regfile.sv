module ahb_regfile (
    input  logic          clk_fab,
    input  logic          fab_rst_n,
    input  logic          dsp_rst_in_fab_n,
    input  logic          scan_en,
    input  logic          hsel,
    input  logic [11:0]   haddr,
    input  logic [1:0]    htrans,
    input  logic          hwrite,
    input  logic [2:0]    hsize,
    input  logic [2:0]    hburst,
    input  logic [3:0]    hprot,
    input  logic          hmastlock,
    input  logic [31:0]   hwdata,
    input  logic          hready,
    output logic          hreadyout,
    output logic [31:0]   hrdata,
    output logic          hresp,
    input  logic          active_fab,
    input  logic          wl_ack_fab,
    input  logic          pulse_error_fab,
    input  logic          frame_error_fab,
`ifdef FREEPORT_AZR_CLIPPED
    input  logic          clipped_fab,
`endif
    input  logic [15:0]   blind_count_gray_fab,
    input  logic [95:0]   wl_rdata,
    output logic          run_req,
    output logic          weights_valid,
    output logic [19:0]   delay,
    output logic [9:0]    blank,
    output logic [5:0]    seqlen,
    output logic [511:0]  interval,
    output logic [1023:0] sched,
    output logic          wl_req,
    output logic          wl_op,
    output logic [7:0]    wl_index,
    output logic [95:0]   wl_data
);

    // word addresses
    localparam logic [9:0] WORD_CTRL = 10'd0;
    localparam logic [9:0] WORD_STATUS = 10'd1;
    localparam logic [9:0] WORD_DELAY = 10'd2;
    localparam logic [9:0] WORD_BLANK = 10'd3;
    localparam logic [9:0] WORD_SEQLEN = 10'd4;
    localparam logic [9:0] WORD_BLIND_COUNT = 10'd5;
    localparam logic [9:0] WORD_WLOAD = 10'd8;
    localparam logic [9:0] WORD_WREAD = 10'd9;
    localparam logic [9:0] WORD_WDATA0 = 10'd12;
    localparam logic [9:0] WORD_WDATA1 = 10'd13;
    localparam logic [9:0] WORD_WDATA2 = 10'd14;
    localparam logic [9:0] WORD_RDATA0 = 10'd16;
    localparam logic [9:0] WORD_RDATA1 = 10'd17;
    localparam logic [9:0] WORD_RDATA2 = 10'd18;
    localparam logic [4:0] BLOCK_INTERVAL = 5'd1;
    localparam logic [4:0] BLOCK_SCHED = 5'd2;
`ifdef FREEPORT_AZR_REVB
    localparam logic [3:0] REVISION = 4'd1;
`endif

    logic        transfer;
    logic        address_clock;
    logic        readback_clock;
    logic        load_index_clock;
    logic        read_index_clock;
    logic        delay_clock;
    logic        blank_clock;
    logic        seqlen_clock;
    logic        data_phase;
    logic [9:0]  data_address;
    logic        data_write;
    logic        data_format_error;
    logic        error_second;

    logic        hit_ctrl;
    logic        hit_status;
    logic        hit_delay;
    logic        hit_blank;
    logic        hit_seqlen;
    logic        hit_blind_count;
    logic        hit_wload;
    logic        hit_wread;
    logic [2:0]  hit_wdata;
    logic [2:0]  hit_rdata;
    logic        hit_interval;
    logic        hit_sched;
    logic [4:0]  entry;
    logic        mapped;
    logic        read_only;
    logic        table_hit;
    logic        staging_hit;

    logic        idle;
    logic        tables_locked;
    logic        error_case;
    logic        error_first;
    logic        write_accept;
    logic        write_ctrl;
    logic        write_status;
    logic        write_wload;
    logic        write_wread;
    logic        request_write;
    logic        clear_tables;
    logic [31:0] cleared_data;

    logic        ctrl_run;
    logic        run_next;
    logic        tables_ready;
    logic        load_busy;
    logic        read_done;
    logic        dsp_reset_seen;
    logic        dsp_in_reset;
    logic        request_toggle;
    logic        request_op;
    logic        ack_delayed;
    logic        ack_taken;
    logic        ack_take;
    logic [15:0] blind_count;

    logic [19:0] bin_delay;
    logic [9:0]  blank_length;
    logic [5:0]  sequence_length;
    logic [7:0]  load_index;
    logic [7:0]  read_index;
    logic [31:0] weight_staging [3];
    logic [31:0] readback_data [3];
    logic [15:0] interval_table [32];
    logic [31:0] schedule_word [32];

    // address phase
    assign transfer = hsel & hready & htrans[1];

    clock_gate u_address_gate (
        .clk        (clk_fab),
        .enable     (transfer),
        .test_enable(scan_en),
        .gated_clk  (address_clock)
    );

    always_ff @(posedge address_clock or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            data_address <= '0;
            data_write <= 1'b0;
            data_format_error <= 1'b0;
        end else begin
            data_address <= haddr[11:2];
            data_write <= hwrite;
            data_format_error <= (hsize != 3'd2) | (haddr[1:0] != 2'd0);
        end
    end

    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            data_phase <= 1'b0;
        end else if (hready) begin
            data_phase <= hsel & htrans[1];
        end
    end

    // decode
    assign hit_ctrl = data_address == WORD_CTRL;
    assign hit_status = data_address == WORD_STATUS;
    assign hit_delay = data_address == WORD_DELAY;
    assign hit_blank = data_address == WORD_BLANK;
    assign hit_seqlen = data_address == WORD_SEQLEN;
    assign hit_blind_count = data_address == WORD_BLIND_COUNT;
    assign hit_wload = data_address == WORD_WLOAD;
    assign hit_wread = data_address == WORD_WREAD;
    assign hit_wdata[0] = data_address == WORD_WDATA0;
    assign hit_wdata[1] = data_address == WORD_WDATA1;
    assign hit_wdata[2] = data_address == WORD_WDATA2;
    assign hit_rdata[0] = data_address == WORD_RDATA0;
    assign hit_rdata[1] = data_address == WORD_RDATA1;
    assign hit_rdata[2] = data_address == WORD_RDATA2;
    assign hit_interval = data_address[9:5] == BLOCK_INTERVAL;
    assign hit_sched = data_address[9:5] == BLOCK_SCHED;
    assign entry = data_address[4:0];

    assign mapped = hit_ctrl | hit_status | hit_delay | hit_blank | hit_seqlen | hit_blind_count | hit_wload | hit_wread | (|hit_wdata) | (|hit_rdata) | hit_interval | hit_sched;
    assign read_only = hit_blind_count | (|hit_rdata);
    assign table_hit = hit_delay | hit_blank | hit_seqlen | hit_interval | hit_sched;
    assign staging_hit = hit_wload | hit_wread | (|hit_wdata);

    // response, decided in the first cycle of the data phase
    assign idle = ~run_req & ~active_fab;
    assign tables_locked = ~idle | ~tables_ready;
    assign error_case = data_format_error | ~mapped | (data_write & (read_only | (table_hit & tables_locked) | (staging_hit & load_busy) | ((hit_wload | hit_wread) & ~dsp_rst_in_fab_n)));
    assign error_first = data_phase & ~error_second & error_case;
    assign write_accept = data_phase & data_write & ~error_second & ~error_case;

    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            error_second <= 1'b0;
        end else begin
            error_second <= error_first;
        end
    end

    // the synchronized reset holds hreadyout low in reset and for the two
    // edges of its release
    assign hreadyout = fab_rst_n & ~error_first;
    assign hresp = error_first | error_second;

    assign write_ctrl = write_accept & hit_ctrl;
    assign write_status = write_accept & hit_status;
    assign write_wload = write_accept & hit_wload;
    assign write_wread = write_accept & hit_wread;
    assign request_write = write_wload | write_wread;

    // control
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            ctrl_run <= 1'b0;
        end else if (write_ctrl) begin
            ctrl_run <= hwdata[0];
        end
    end

    // run_req stays high after RUN falls until the datapath reports active,
    // so that a single-cycle RUN pulse still reaches it. the held value is
    // dropped in a datapath reset, which would never report active.
    assign run_next = write_ctrl ? hwdata[0] : ctrl_run;

    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            run_req <= 1'b0;
        end else begin
            run_req <= run_next | (run_req & ~active_fab & dsp_rst_in_fab_n);
        end
    end

    // A datapath reset clears WEIGHTS_VALID once, at the first edge at which the fabric sees
    // it, so that a write later in the reset is kept and not lost.
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            dsp_in_reset <= 1'b0;
        end else begin
            dsp_in_reset <= ~dsp_rst_in_fab_n;
        end
    end

    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            weights_valid <= 1'b0;
        end else if (!dsp_rst_in_fab_n && !dsp_in_reset) begin
            weights_valid <= 1'b0;
        end else if (write_ctrl) begin
            weights_valid <= hwdata[1];
        end
    end

    // status
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            dsp_reset_seen <= 1'b0;
        end else if (!dsp_rst_in_fab_n) begin
            dsp_reset_seen <= 1'b1;
        end else if (write_status & hwdata[4]) begin
            dsp_reset_seen <= 1'b0;
        end
    end

    // the clear waits for no request pending and no write in the same cycle,
    // so that the datapath never copies the staged set while it changes and
    // a request never mixes cleared and written values
    assign clear_tables = ~tables_ready & idle & ~load_busy & ~write_accept;
    assign cleared_data = clear_tables ? 32'd0 : hwdata;

    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            tables_ready <= 1'b0;
        end else if (clear_tables) begin
            tables_ready <= 1'b1;
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_blind_count
        assign blind_count[i] = ^blind_count_gray_fab[15:i];
    end

    // weight request
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            request_toggle <= 1'b0;
        end else if (!dsp_rst_in_fab_n) begin
            request_toggle <= 1'b0;
        end else if (request_write) begin
            request_toggle <= ~request_toggle;
        end
    end

    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            load_busy <= 1'b0;
        end else if (!dsp_rst_in_fab_n) begin
            load_busy <= 1'b0;
        end else if (request_write) begin
            load_busy <= 1'b1;
        end else if (ack_take) begin
            load_busy <= 1'b0;
        end
    end

    // no reset, as the datapath may be copying it when the fabric resets
    always_ff @(posedge clk_fab) begin
        if (request_write) begin
            request_op <= hit_wread;
        end
    end

    // the acknowledge is taken one cycle after the synchronizer shows it.
    // dsp_rst_in_fab_n comes from the same datapath reset through two stages
    // and so always arrives first, and a toggle caused by that reset is
    // tracked but never taken.
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            ack_delayed <= 1'b0;
            ack_taken <= 1'b0;
        end else begin
            ack_delayed <= wl_ack_fab;
            ack_taken <= ack_delayed;
        end
    end

    assign ack_take = (ack_delayed ^ ack_taken) & load_busy & dsp_rst_in_fab_n;

    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            read_done <= 1'b0;
        end else if (write_wread) begin
            read_done <= 1'b0;
        end else if (ack_take & request_op) begin
            read_done <= 1'b1;
        end
    end

    clock_gate u_readback_gate (
        .clk        (clk_fab),
        .enable     (ack_take & request_op),
        .test_enable(scan_en),
        .gated_clk  (readback_clock)
    );

    always_ff @(posedge readback_clock or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            readback_data[0] <= '0;
            readback_data[1] <= '0;
            readback_data[2] <= '0;
        end else begin
            readback_data[0] <= wl_rdata[31:0];
            readback_data[1] <= wl_rdata[63:32];
            readback_data[2] <= wl_rdata[95:64];
        end
    end

    // staged set and indices
    // these keep their values through a fabric reset, so that a set that the
    // datapath takes just before the reset is never changed while it copies it
    for (genvar i = 0; i < 3; i++) begin : g_staging
        logic        staging_write;
        logic        staging_clock;
        logic [31:0] staging_word;

        assign staging_write = write_accept & hit_wdata[i];

        clock_gate u_gate (
            .clk        (clk_fab),
            .enable     (staging_write),
            .test_enable(scan_en),
            .gated_clk  (staging_clock)
        );

        always_ff @(posedge staging_clock) begin
            staging_word <= hwdata;
        end

        assign weight_staging[i] = staging_word;
    end

    clock_gate u_load_index_gate (
        .clk        (clk_fab),
        .enable     (write_wload),
        .test_enable(scan_en),
        .gated_clk  (load_index_clock)
    );

    always_ff @(posedge load_index_clock) begin
        load_index <= hwdata[7:0];
    end

    clock_gate u_read_index_gate (
        .clk        (clk_fab),
        .enable     (write_wread),
        .test_enable(scan_en),
        .gated_clk  (read_index_clock)
    );

    always_ff @(posedge read_index_clock) begin
        read_index <= hwdata[7:0];
    end

    // tile setup
    clock_gate u_delay_gate (
        .clk        (clk_fab),
        .enable     ((write_accept & hit_delay) | clear_tables),
        .test_enable(scan_en),
        .gated_clk  (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
        bin_delay <= cleared_data[19:0];
    end

    clock_gate u_blank_gate (
        .clk        (clk_fab),
        .enable     ((write_accept & hit_blank) | clear_tables),
        .test_enable(scan_en),
        .gated_clk  (blank_clock)
    );

    always_ff @(posedge blank_clock) begin
        blank_length <= cleared_data[9:0];
    end

    clock_gate u_seqlen_gate (
        .clk        (clk_fab),
        .enable     ((write_accept & hit_seqlen) | clear_tables),
        .test_enable(scan_en),
        .gated_clk  (seqlen_clock)
    );

    always_ff @(posedge seqlen_clock) begin
        sequence_length <= cleared_data[5:0];
    end

    // interval table
    for (genvar k = 0; k < 32; k++) begin : g_interval
        logic        interval_write;
        logic        interval_clock;
        logic [15:0] interval_entry;

        assign interval_write = write_accept & hit_interval & (entry == k);

        clock_gate u_gate (
            .clk        (clk_fab),
            .enable     (interval_write),
            .test_enable(scan_en),
            .gated_clk  (interval_clock)
        );

        always_ff @(posedge interval_clock) begin
            interval_entry <= hwdata[15:0];
        end

        assign interval_table[k] = interval_entry;
        assign interval[16*k+:16] = interval_entry;
    end

    // schedule
    // the line count has its own gate because the clear after a fabric
    // reset must leave the line fields as they are
    for (genvar k = 0; k < 32; k++) begin : g_sched
        logic        schedule_write;
        logic        lines_clock;
        logic        count_clock;
        logic [25:0] schedule_lines;
        logic [1:0]  schedule_count;

        assign schedule_write = write_accept & hit_sched & (entry == k);

        clock_gate u_lines_gate (
            .clk        (clk_fab),
            .enable     (schedule_write),
            .test_enable(scan_en),
            .gated_clk  (lines_clock)
        );

        clock_gate u_count_gate (
            .clk        (clk_fab),
            .enable     (schedule_write | clear_tables),
            .test_enable(scan_en),
            .gated_clk  (count_clock)
        );

        always_ff @(posedge lines_clock) begin
            schedule_lines <= {hwdata[28:16], hwdata[12:0]};
        end

        always_ff @(posedge count_clock) begin
            schedule_count <= cleared_data[31:30];
        end

        assign schedule_word[k] = {schedule_count, 1'b0, schedule_lines[25:13], 3'd0, schedule_lines[12:0]};
        assign sched[32*k+:32] = schedule_word[k];
    end

    // read data from the data phase address
    always_comb begin
        hrdata = 32'd0;
        case (data_address)
            WORD_CTRL: hrdata = {30'd0, weights_valid, ctrl_run};
`ifdef FREEPORT_AZR_REVB
            WORD_STATUS: hrdata = {20'd0, REVISION, clipped_fab, frame_error_fab, pulse_error_fab, dsp_reset_seen, read_done, load_busy, tables_ready, idle};
`elsif FREEPORT_AZR_CLIPPED
            WORD_STATUS: hrdata = {24'd0, clipped_fab, frame_error_fab, pulse_error_fab, dsp_reset_seen, read_done, load_busy, tables_ready, idle};
`else
            WORD_STATUS: hrdata = {25'd0, frame_error_fab, pulse_error_fab, dsp_reset_seen, read_done, load_busy, tables_ready, idle};
`endif
            WORD_DELAY: hrdata = {12'd0, bin_delay};
            WORD_BLANK: hrdata = {22'd0, blank_length};
            WORD_SEQLEN: hrdata = {26'd0, sequence_length};
            WORD_BLIND_COUNT: hrdata = {16'd0, blind_count};
            WORD_WLOAD: hrdata = {24'd0, load_index};
            WORD_WREAD: hrdata = {24'd0, read_index};
            WORD_WDATA0: hrdata = weight_staging[0];
            WORD_WDATA1: hrdata = weight_staging[1];
            WORD_WDATA2: hrdata = weight_staging[2];
            WORD_RDATA0: hrdata = readback_data[0];
            WORD_RDATA1: hrdata = readback_data[1];
            WORD_RDATA2: hrdata = readback_data[2];
            default: hrdata = 32'd0;
        endcase
        if (hit_interval) begin
            hrdata = {16'd0, interval_table[entry]};
        end
        if (hit_sched) begin
            hrdata = schedule_word[entry];
        end
    end

    // outputs to the datapath
    assign delay = bin_delay;
    assign blank = blank_length;
    assign seqlen = sequence_length;
    assign wl_req = request_toggle;
    assign wl_op = request_op;
    assign wl_index = request_op ? read_index : load_index;
    assign wl_data = {weight_staging[2], weight_staging[1], weight_staging[0]};

endmodule
