`timescale 1ns/1ps

module xcheck_tb;

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] DELAY = 12'h008;
    localparam logic [11:0] BLANK = 12'h00c;
    localparam logic [11:0] SEQLEN = 12'h010;
    localparam logic [11:0] BLIND_COUNT = 12'h014;
    localparam logic [11:0] WLOAD = 12'h020;
    localparam logic [11:0] WREAD = 12'h024;
    localparam logic [11:0] WDATA0 = 12'h030;
    localparam logic [11:0] RDATA0 = 12'h040;
    localparam logic [11:0] INTERVAL0 = 12'h080;
    localparam logic [11:0] SCHED0 = 12'h100;

    localparam logic [31:0] RUN = 32'h1;
    localparam logic [31:0] WEIGHTS_VALID = 32'h2;
    localparam int IDLE = 0;
    localparam int TABLES_READY = 1;
    localparam int LOAD_BUSY = 2;
    localparam int READ_DONE = 3;
    localparam int CLIPPED = 7;
`ifdef FREEPORT_AZR_WIDE
    localparam int BINS = 1024;
`else
    localparam int BINS = 512;
`endif

    // run options
    string order = "together";
    string skip_reset = "none";
    real reset_ns = 128.0;
    real gap_ns = 528.0;
    real fab_phase_ns = 5.3;
    real limit_ns = 1.0e6;
    integer seed = 1;
    bit netlist = 1'b0;
    string exclude = "none";

    // ports
    logic        clk_dsp = 1'b0;
    logic        clk_fab = 1'b0;
    logic        rst_dsp_n;
    logic        rst_fab_n;
    logic        rx_valid = 1'b0;
    logic        rx_ready;
    logic        rx_sol = 1'b0;
    logic [4:0]  rx_pulse = 5'd0;
    logic [15:0] rx_i = 16'd0;
    logic [15:0] rx_q = 16'd0;
    logic        az_valid;
    logic        az_ready = 1'b1;
    logic        az_sol;
    logic [15:0] az_i;
    logic [15:0] az_q;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = 2'd0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic [7:0]  scan_out;

    assign hready = hreadyout;

    freeport_azr dut (
        .clk_dsp   (clk_dsp),
        .clk_fab   (clk_fab),
        .rst_dsp_n (rst_dsp_n),
        .rst_fab_n (rst_fab_n),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out),
        .rx_valid  (rx_valid),
        .rx_ready  (rx_ready),
        .rx_sol    (rx_sol),
        .rx_pulse  (rx_pulse),
        .rx_i      (rx_i),
        .rx_q      (rx_q),
        .az_valid  (az_valid),
        .az_ready  (az_ready),
        .az_sol    (az_sol),
        .az_i      (az_i),
        .az_q      (az_q),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (3'd0),
        .hprot     (4'b0011),
        .hmastlock (1'b0),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp)
    );

    // verdict
    bit  armed = 1'b0;
    bit  lines_allowed = 1'b0;
    bit  staged = 1'b0;
    bit  blind_defined = 1'b1;
    bit  clipped_defined = 1'b1;
    int  failures = 0;
    longint dsp_checks = 0;
    longint fab_checks = 0;
    longint register_reads = 0;
    longint output_beats = 0;
    string phase = "reset";

    // STATUS bits that a run does not judge, each with its reason in the log
    logic [31:0] status_defined = 32'hffff_ffff;
    int excluded_known = 0;
    int excluded_reads = 0;

    function automatic void fail(string reason);
        failures++;
        $display("XCHECK FAIL %s (order %s, phase %s, %0t)", reason, order, phase, $time);
        if (failures >= 10) begin
            $display("XCHECK FAIL stopped after %0d failures", failures);
            $finish;
        end
    endfunction

    function automatic void known(string name, logic [31:0] value);
        if ($isunknown(value)) begin
            fail($sformatf("%s is unknown (%b)", name, value));
        end
    endfunction

    // control outputs of each domain, sampled mid-cycle
    always @(negedge clk_dsp) begin
        if (armed) begin
            dsp_checks++;
            known("rx_ready", rx_ready);
            known("az_valid", az_valid);
            known("az_sol", az_sol);
            if (!netlist) known("scan_out", scan_out);
            if (!lines_allowed && az_valid !== 1'b0) begin
                fail("az_valid rose with no line allowed");
            end
        end
    end

    always @(negedge clk_fab) begin
        if (armed) begin
            fab_checks++;
            known("hreadyout", hreadyout);
            known("hresp", hresp);
            if (!netlist) known("scan_out", scan_out);
        end
    end

    always @(posedge clk_dsp) begin
        if (az_valid === 1'b1 && az_ready === 1'b1) begin
            output_beats++;
        end
    end

    // release windows of the first access after a reset
    always @(posedge rst_dsp_n) begin
        if (armed) begin
            repeat (3) @(posedge clk_dsp);
            @(negedge clk_dsp);
            if (rst_dsp_n === 1'b1 && rx_ready !== 1'b1) begin
                fail("rx_ready not high by the third clk_dsp edge after reset");
            end
        end
    end

    always @(posedge rst_fab_n) begin
        if (armed) begin
            repeat (3) @(posedge clk_fab);
            @(negedge clk_fab);
            if (rst_fab_n === 1'b1 && hreadyout !== 1'b1) begin
                fail("hreadyout not high by the third clk_fab edge after reset");
            end
        end
    end

    // clocks and output back-pressure
    task automatic run_clocks();
        fork
            forever #(4.255) clk_dsp = ~clk_dsp;
            begin
                #(fab_phase_ns);
                forever #(8.0) clk_fab = ~clk_fab;
            end
            forever begin
                @(posedge clk_dsp);
                #1;
                az_ready = ($random(seed) & 3) != 0;
            end
        join_none
    endtask

    // resets
    task automatic pulse_reset(input bit dsp);
        if (dsp) begin
            rst_dsp_n = 1'b0;
        end else begin
            rst_fab_n = 1'b0;
        end
        #(reset_ns);
        if (dsp) begin
            rst_dsp_n = 1'b1;
        end else begin
            rst_fab_n = 1'b1;
        end
    endtask

    task automatic arm();
        #48;
        armed = 1'b1;
        $display("XCHECK armed at %0t", $time);
    endtask

    // Both domains are known only once each has been reset, so the checks are armed 48 ns
    // (three clk_fab cycles) into the later of the first resets. The resets have the same
    // length, so gap_ns separates both their assertions and their releases.
    task automatic first_resets();
        bit reset_dsp;
        bit reset_fab;
        bit dsp_first;
        real gap;
        reset_dsp = skip_reset != "dsp";
        reset_fab = skip_reset != "fab";
        if (order != "together" && order != "fab_then_dsp" && order != "dsp_then_fab") begin
            $display("XCHECK FAIL unknown order %s", order);
            $finish;
        end
        dsp_first = order != "fab_then_dsp";
        gap = order == "together" ? 0.0 : gap_ns;
        rst_dsp_n = 1'b1;
        rst_fab_n = 1'b1;
        fork
            if (dsp_first ? reset_dsp : reset_fab) pulse_reset(dsp_first);
            begin
                #(gap);
                fork
                    if (dsp_first ? reset_fab : reset_dsp) pulse_reset(!dsp_first);
                    arm();
                join
            end
        join
    endtask

    // AHB-Lite master, one transfer at a time
    task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic response);
        int waited;
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        waited = 0;
        do begin
            @(posedge clk_fab);
            waited++;
        end while (hready !== 1'b1 && waited < 1000);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        do begin
            @(posedge clk_fab);
            waited++;
        end while (hready !== 1'b1 && waited < 1000);
        read_data = hrdata;
        response = hresp;
        #1;
        if (waited >= 1000) begin
            fail($sformatf("AHB transfer to 0x%03h never completed", address));
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit must_pass);
        logic [31:0] unused;
        logic response;
        ahb(1'b1, address, data, unused, response);
        known($sformatf("hresp of a write to 0x%03h", address), response);
        if (must_pass && response !== 1'b0) begin
            fail($sformatf("write to 0x%03h got ERROR", address));
        end
    endtask

    task automatic read_register(input logic [11:0] address, input logic [31:0] defined, output logic [31:0] value);
        logic response;
        ahb(1'b0, address, 32'd0, value, response);
        register_reads++;
`ifdef FREEPORT_AZR_CLIPPED
        if (address == STATUS && !clipped_defined) defined[CLIPPED] = 1'b0;
`endif
        if (address == STATUS && status_defined != 32'hffff_ffff) begin
            defined &= status_defined;
            excluded_reads++;
            if (!$isunknown(value & ~status_defined)) excluded_known++;
        end
        if (response !== 1'b0) begin
            fail($sformatf("read of 0x%03h got hresp %b", address, response));
        end
        known($sformatf("hrdata of 0x%03h (defined bits %h)", address, defined), value & defined);
    endtask

    task automatic check_registers(input bit tables_cleared);
        logic [31:0] value;
        read_register(CTRL, 32'hffff_ffff, value);
        read_register(STATUS, 32'hffff_ffff, value);
        read_register(BLIND_COUNT, blind_defined ? 32'hffff_ffff : 32'hffff_0000, value);
        // INTERVAL, the line fields of SCHED and the staging registers have no reset
        read_register(WLOAD, staged ? 32'hffff_ffff : 32'hffff_ff00, value);
        read_register(WREAD, staged ? 32'hffff_ffff : 32'hffff_ff00, value);
        for (int k = 0; k < 3; k++) begin
            read_register(WDATA0 + 12'(4 * k), staged ? 32'hffff_ffff : 32'h0000_0000, value);
            read_register(RDATA0 + 12'(4 * k), 32'hffff_ffff, value);
        end
        for (int k = 0; k < 32; k++) begin
            read_register(INTERVAL0 + 12'(4 * k), 32'hffff_0000, value);
            read_register(SCHED0 + 12'(4 * k), tables_cleared ? 32'he000_e000 : 32'h2000_e000, value);
        end
        if (tables_cleared) begin
            read_register(DELAY, 32'hffff_ffff, value);
            read_register(BLANK, 32'hffff_ffff, value);
            read_register(SEQLEN, 32'hffff_ffff, value);
        end
    endtask

    task automatic wait_status(input int bit_index, input bit level);
        logic [31:0] value;
        int polls;
        polls = 0;
        do begin
            read_register(STATUS, 32'hffff_ffff, value);
            polls++;
        end while (value[bit_index] !== level && polls < 500);
        if (polls >= 500) begin
            fail($sformatf("STATUS bit %0d never reached %b", bit_index, level));
        end
    endtask

    // one set loaded and read back, which needs both ends of the handshake out of reset
    task automatic load_weights(input logic [7:0] index);
        logic [31:0] weight_words [3];
        logic [31:0] value;
        for (int k = 0; k < 3; k++) begin
            weight_words[k] = $random(seed);
            write_register(WDATA0 + 12'(4 * k), weight_words[k], 1'b1);
        end
        write_register(WLOAD, {24'd0, index}, 1'b1);
        wait_status(LOAD_BUSY, 1'b0);
        write_register(WREAD, {24'd0, index}, 1'b1);
        staged = 1'b1;
        wait_status(READ_DONE, 1'b1);
        for (int k = 0; k < 3; k++) begin
            read_register(RDATA0 + 12'(4 * k), 32'hffff_ffff, value);
            if (value !== weight_words[k]) begin
                fail($sformatf("RDATA%0d read %h after loading %h", k, value, weight_words[k]));
            end
        end
    endtask

    // range input
    task automatic send_pulse(input logic [4:0] position, input int gap);
        for (int bin = 0; bin < BINS; bin++) begin
            rx_valid = 1'b1;
            rx_sol = bin == 0;
            rx_pulse = position;
            rx_i = 16'($random(seed));
            rx_q = 16'($random(seed));
            do begin
                @(posedge clk_dsp);
            end while (rx_ready !== 1'b1);
            #1;
        end
        rx_valid = 1'b0;
        rx_sol = 1'b0;
        repeat (gap) @(posedge clk_dsp);
        #1;
    endtask

    task automatic first_access(input bit dsp);
        logic [31:0] value;
        fork
            if (dsp) begin
                rx_valid = 1'b1;
                rx_sol = 1'b1;
                rx_pulse = 5'd0;
                do begin
                    @(posedge clk_dsp);
                end while (rx_ready !== 1'b1);
                #1;
                rx_valid = 1'b0;
                rx_sol = 1'b0;
            end
            read_register(STATUS, 32'hffff_ffff, value);
        join
    endtask

    task automatic stop_run();
        write_register(CTRL, 32'd0, 1'b1);
        wait_status(IDLE, 1'b1);
    endtask

    // RUN with unwritten tables, every pulse beyond the cleared sequence length
    task automatic phase_cleared_tables();
        phase = "cleared tables";
        write_register(CTRL, RUN | WEIGHTS_VALID, 1'b1);
        for (int p = 0; p < 4; p++) begin
            send_pulse(5'($random(seed)), 3 * p);
        end
        check_registers(1'b1);
    endtask

    // sequence length 8 over an unwritten interval table and schedule lines
    task automatic phase_sequence_length();
        phase = "sequence length 8";
        stop_run();
        write_register(SEQLEN, 32'd8, 1'b1);
        write_register(CTRL, RUN | WEIGHTS_VALID, 1'b1);
        send_pulse(5'd9, 0);
        send_pulse(5'd3, 5);
        send_pulse(5'd31, 0);
        send_pulse(5'd8, 2);
        check_registers(1'b1);
    endtask

    // Lines over the unwritten interval table and unloaded weights. Their samples are unknown,
    // which is data, and only the handshakes are judged. A datapath reset cuts the first line,
    // and lines must start again once the weights are reloaded.
    task automatic phase_lines();
        longint beats_at_reset;
        phase = "lines";
        // blind bits come from the unwritten interval table from here on
        blind_defined = 1'b0;
        // and CLIPPED, which is set from the unknown samples
        clipped_defined = 1'b0;
        stop_run();
        for (int k = 0; k < 8; k++) begin
            write_register(SCHED0 + 12'(4 * k), 32'h4000_0000, 1'b1);
        end
        write_register(CTRL, RUN | WEIGHTS_VALID, 1'b1);
        lines_allowed = 1'b1;
        fork
            for (int p = 0; p < 18; p++) begin
                send_pulse(5'(p % 8), 0);
            end
            begin
                wait (az_valid === 1'b1 && az_sol === 1'b1);
                repeat (200) @(posedge clk_dsp);
                #1;
                phase = "datapath reset in a line";
                pulse_reset(1'b1);
                beats_at_reset = output_beats;
                load_weights(8'd7);
                write_register(CTRL, RUN | WEIGHTS_VALID, 1'b1);
            end
        join
        if (beats_at_reset == 0 || output_beats == beats_at_reset) begin
            fail($sformatf("%0d output beats before the datapath reset and %0d after", beats_at_reset, output_beats - beats_at_reset));
        end
        phase = "lines";
        check_registers(1'b1);
    endtask

    task automatic phase_fabric_reset();
        phase = "fabric reset in a pulse";
        fork
            send_pulse(5'd4, 0);
            begin
                repeat (300) @(posedge clk_dsp);
                #1;
                pulse_reset(1'b0);
                first_access(1'b0);
            end
        join
        check_registers(1'b0);
        wait_status(TABLES_READY, 1'b1);
        check_registers(1'b1);
        load_weights(8'd200);
    endtask

    initial begin
        void'($value$plusargs("order=%s", order));
        void'($value$plusargs("skip_reset=%s", skip_reset));
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("gap_ns=%f", gap_ns));
        void'($value$plusargs("fab_phase_ns=%f", fab_phase_ns));
        void'($value$plusargs("limit_ns=%f", limit_ns));
        void'($value$plusargs("seed=%d", seed));
        // a stitched netlist shows its last chain flops at scan_out, some of which have no reset
        netlist = $test$plusargs("netlist");
        void'($value$plusargs("exclude=%s", exclude));
        if (exclude == "tables_ready") begin
            status_defined[TABLES_READY] = 1'b0;
            $display("XCHECK EXCLUDED STATUS.TABLES_READY in %s, gap %0.0f ns: pessimism in the set loop of u_regfile.tables_ready after the unreset datapath (Verification, four-state reset simulation)",
                     order, gap_ns);
        end else if (exclude != "none") begin
            $display("XCHECK FAIL unknown exclusion %s", exclude);
            $finish;
        end
        run_clocks();

        first_resets();
        phase = "first access";
        first_access(1'b1);
        check_registers(1'b0);
        if (exclude == "none") begin
            write_register(SEQLEN, 32'd0, 1'b0);
            wait_status(TABLES_READY, 1'b1);
            check_registers(1'b1);
        end
        phase = "first weight load";
        load_weights(8'd0);

        if (exclude == "none") begin
            phase_cleared_tables();
            phase_sequence_length();
            phase_lines();
            phase_fabric_reset();
        end

        phase = "end";
        repeat (100) @(posedge clk_fab);
        if (exclude != "none" && excluded_known == excluded_reads) begin
            fail($sformatf("the excluded STATUS bits were known in all %0d reads, so the exclusion is stale", excluded_reads));
        end
        if (failures == 0) begin
            $display("XCHECK PASS order %s: %0d clk_dsp and %0d clk_fab cycles checked, %0d register reads, %0d output beats",
                     order, dsp_checks, fab_checks, register_reads, output_beats);
        end
        $finish;
    end

    initial begin
        #1;
        #(limit_ns);
        fail("time limit reached");
        $finish;
    end

endmodule
