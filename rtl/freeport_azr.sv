module freeport_azr
    import freeport_azr_pkg::*;
#(
    parameter int TAPS = 6
) (
    input  logic        clk_dsp,
    input  logic        clk_fab,
    input  logic        rst_dsp_n,
    input  logic        rst_fab_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic        rx_sol,
    input  logic [4:0]  rx_pulse,
    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,
    output logic        az_valid,
    input  logic        az_ready,
    output logic        az_sol,
    output logic [15:0] az_i,
    output logic [15:0] az_q,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic        hmastlock,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp
);

    // resets and crossings
    logic          dsp_rst_n;
    logic          dsp_rst_sync_n;
    logic          fab_rst_n;
    logic          fab_rst_in_dsp_n;
    logic          dsp_rst_in_fab_n;
    logic          run_req;
    logic          weights_valid;
    logic          wl_req;
    logic          run_dsp;
    logic          weights_valid_dsp;
    logic          wl_req_dsp;
    logic          active;
    logic          wl_ack;
    logic          pulse_error;
    logic          frame_error;
`ifdef FREEPORT_AZR_CLIPPED
    logic          clipped;
`endif
    logic [15:0]   blind_count_gray;
    logic          active_fab;
    logic          wl_ack_fab;
    logic          pulse_error_fab;
    logic          frame_error_fab;
`ifdef FREEPORT_AZR_CLIPPED
    logic          clipped_fab;
`endif
    logic [15:0]   blind_count_gray_fab;

    // tables and weight load
    logic [19:0]   delay;
    logic [9:0]    blank;
    logic [5:0]    seqlen;
    logic [511:0]  interval;
    logic [1023:0] sched;
    logic          wl_op;
    logic [7:0]    wl_index;
    logic [95:0]   wl_data;
    logic [95:0]   wl_rdata;

    // writer and history
    logic          run_start;
    logic [7:0]    write_enable;
    logic [BIN_BITS-1:0] write_address;
    logic [31:0]   write_data;
    logic [7:0]    written;
    logic          pulse_start;
    logic          pulse_complete;
    logic [2:0]    pulse_slot;
    logic [4:0]    pulse_position;
    logic [255:0]  bank_data;

    // sequencer
    logic          issue;
    logic [BIN_BITS-1:0] next_bin;
    logic          line_load;
    logic [12:0]   load_fields;
    logic [2:0]    load_slot;
    logic          line_busy;
    logic [2:0]    line_slot;
    logic          line_queued;
    logic [2:0]    queued_slot;
    logic          read_valid;
    logic          read_sol;
    logic [BIN_BITS-1:0] read_address;
    logic [7:0]    read_enable;
    logic [7:0]    blind;

    // taps, weights and products
    logic [7:0]    weight_address;
    logic [95:0]   weight_data;
    logic          tap_valid;
    logic          tap_sol;
    logic [TAPS*32-1:0] taps;
    logic [TAPS*16-1:0] weights;
    logic          sample_valid;
    logic          sample_sol;
    logic [15:0]   sample_i;
    logic [15:0]   sample_q;
    logic          credit;
    logic [5:0]    issued_valid;
    logic [5:0]    issued_sol;

    assign scan_out = 8'd0;

    crossings u_crossings (
        .clk_dsp              (clk_dsp),
        .clk_fab              (clk_fab),
        .rst_dsp_n            (rst_dsp_n),
        .rst_fab_n            (rst_fab_n),
        .scan_mode            (scan_mode),
        .dsp_rst_n            (dsp_rst_n),
        .dsp_rst_sync_n       (dsp_rst_sync_n),
        .fab_rst_n            (fab_rst_n),
        .fab_rst_in_dsp_n     (fab_rst_in_dsp_n),
        .dsp_rst_in_fab_n     (dsp_rst_in_fab_n),
        .run_req              (run_req),
        .weights_valid        (weights_valid),
        .wl_req               (wl_req),
        .run_dsp              (run_dsp),
        .weights_valid_dsp    (weights_valid_dsp),
        .wl_req_dsp           (wl_req_dsp),
        .active               (active),
        .wl_ack               (wl_ack),
        .pulse_error          (pulse_error),
        .frame_error          (frame_error),
`ifdef FREEPORT_AZR_CLIPPED
        .clipped              (clipped),
`endif
        .blind_count_gray     (blind_count_gray),
        .active_fab           (active_fab),
        .wl_ack_fab           (wl_ack_fab),
        .pulse_error_fab      (pulse_error_fab),
        .frame_error_fab      (frame_error_fab),
`ifdef FREEPORT_AZR_CLIPPED
        .clipped_fab          (clipped_fab),
`endif
        .blind_count_gray_fab (blind_count_gray_fab)
    );

    ahb_regfile u_regfile (
        .clk_fab              (clk_fab),
        .fab_rst_n            (fab_rst_n),
        .dsp_rst_in_fab_n     (dsp_rst_in_fab_n),
        .scan_en              (scan_en),
        .hsel                 (hsel),
        .haddr                (haddr),
        .htrans               (htrans),
        .hwrite               (hwrite),
        .hsize                (hsize),
        .hburst               (hburst),
        .hprot                (hprot),
        .hmastlock            (hmastlock),
        .hwdata               (hwdata),
        .hready               (hready),
        .hreadyout            (hreadyout),
        .hrdata               (hrdata),
        .hresp                (hresp),
        .active_fab           (active_fab),
        .wl_ack_fab           (wl_ack_fab),
        .pulse_error_fab      (pulse_error_fab),
        .frame_error_fab      (frame_error_fab),
`ifdef FREEPORT_AZR_CLIPPED
        .clipped_fab          (clipped_fab),
`endif
        .blind_count_gray_fab (blind_count_gray_fab),
        .wl_rdata             (wl_rdata),
        .run_req              (run_req),
        .weights_valid        (weights_valid),
        .delay                (delay),
        .blank                (blank),
        .seqlen               (seqlen),
        .interval             (interval),
        .sched                (sched),
        .wl_req               (wl_req),
        .wl_op                (wl_op),
        .wl_index             (wl_index),
        .wl_data              (wl_data)
    );

    pulse_writer u_writer (
        .clk            (clk_dsp),
        .rst_n          (dsp_rst_n),
        .rx_valid       (rx_valid),
        .rx_ready       (rx_ready),
        .rx_sol         (rx_sol),
        .rx_pulse       (rx_pulse),
        .rx_i           (rx_i),
        .rx_q           (rx_q),
        .run            (run_dsp),
        .seqlen         (seqlen),
        .line_busy      (line_busy),
        .line_slot      (line_slot),
        .line_queued    (line_queued),
        .queued_slot    (queued_slot),
        .run_start      (run_start),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .written        (written),
        .pulse_start    (pulse_start),
        .pulse_complete (pulse_complete),
        .slot           (pulse_slot),
        .position       (pulse_position),
        .pulse_error    (pulse_error),
        .frame_error    (frame_error)
    );

    for (genvar b = 0; b < 8; b++) begin : g_bank
        history_bank u_bank (
            .clk           (clk_dsp),
            .rst_n         (dsp_rst_n),
            .scan_en       (scan_en),
            .write_enable  (write_enable[b]),
            .write_address (write_address),
            .write_data    (write_data),
            .read_enable   (read_enable[b]),
            .read_address  (read_address),
            .read_data     (bank_data[32*b +: 32])
        );
    end

    blind_mask u_mask (
        .clk            (clk_dsp),
        .rst_n          (dsp_rst_n),
        .run            (run_dsp),
        .interval       (interval),
        .delay          (delay),
        .blank          (blank),
        .seqlen         (seqlen),
        .pulse_start    (pulse_start),
        .start_slot     (pulse_slot),
        .start_position (pulse_position),
        .next_bin       (next_bin),
        .blind          (blind)
    );

    line_sequencer #(
        .TAPS (TAPS)
    ) u_sequencer (
        .clk               (clk_dsp),
        .rst_n             (dsp_rst_n),
        .run               (run_dsp),
        .weights_valid     (weights_valid_dsp),
        .schedule          (sched),
        .pulse_complete    (pulse_complete),
        .complete_slot     (pulse_slot),
        .complete_position (pulse_position),
        .written           (written),
        .credit            (credit),
        .issue             (issue),
        .next_bin          (next_bin),
        .line_load         (line_load),
        .load_fields       (load_fields),
        .load_slot         (load_slot),
        .line_busy         (line_busy),
        .line_slot         (line_slot),
        .line_queued       (line_queued),
        .queued_slot       (queued_slot),
        .read_valid        (read_valid),
        .read_sol          (read_sol),
        .read_address      (read_address),
        .read_enable       (read_enable),
        .active            (active)
    );

    tap_selector #(
        .TAPS (TAPS)
    ) u_taps (
        .clk              (clk_dsp),
        .rst_n            (dsp_rst_n),
        .scan_en          (scan_en),
        .run_start        (run_start),
        .line_load        (line_load),
        .load_fields      (load_fields),
        .line_slot        (line_slot),
        .blind            (blind),
        .read_valid       (read_valid),
        .read_sol         (read_sol),
        .bank_data        (bank_data),
        .weight_data      (weight_data),
        .weight_address   (weight_address),
        .tap_valid        (tap_valid),
        .tap_sol          (tap_sol),
        .taps             (taps),
        .weights          (weights),
        .blind_count_gray (blind_count_gray)
    );

    weight_store u_weights (
        .clk           (clk_dsp),
        .rst_sync_n    (dsp_rst_sync_n),
        .fabric_rst_n  (fab_rst_in_dsp_n),
        .scan_en       (scan_en),
        .issue         (issue),
        .read_valid    (read_valid),
        .read_address  (weight_address),
        .request       (wl_req_dsp),
        .request_op    (wl_op),
        .request_index (wl_index),
        .request_data  (wl_data),
        .acknowledge   (wl_ack),
        .readback_data (wl_rdata),
        .weight_data   (weight_data)
    );

    mac_array #(
        .TAPS (TAPS)
    ) u_mac (
        .clk          (clk_dsp),
        .rst_n        (dsp_rst_n),
        .scan_en      (scan_en),
`ifdef FREEPORT_AZR_CLIPPED
        .run_start    (run_start),
        .clipped      (clipped),
`endif
        .tap_valid    (tap_valid),
        .tap_sol      (tap_sol),
        .taps         (taps),
        .weights      (weights),
        .sample_valid (sample_valid),
        .sample_sol   (sample_sol),
        .sample_i     (sample_i),
        .sample_q     (sample_q)
    );

    output_buffer u_output (
        .clk          (clk_dsp),
        .rst_n        (dsp_rst_n),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_sol   (sample_sol),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .az_ready     (az_ready),
        .az_valid     (az_valid),
        .az_sol       (az_sol),
        .az_i         (az_i),
        .az_q         (az_q),
        .credit       (credit)
    );

    // every read reaches S7 seven cycles after S0
    always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            issued_valid <= 6'd0;
            issued_sol   <= 6'd0;
        end else begin
            issued_valid <= {issued_valid[4:0], read_valid};
            issued_sol   <= {issued_sol[4:0], read_valid && read_sol};
        end
    end

    always @(posedge clk_dsp) begin
        if (dsp_rst_n) begin
            assert (sample_valid == issued_valid[5] && (sample_valid && sample_sol) == issued_sol[5])
            else $error("read did not reach S7 seven cycles after issue");
        end
    end

endmodule
