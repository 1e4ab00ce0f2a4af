module crossings (
    input  logic        clk_dsp,
    input  logic        clk_fab,
    input  logic        rst_dsp_n,
    input  logic        rst_fab_n,
    input  logic        scan_mode,
    output logic        dsp_rst_n,
    output logic        dsp_rst_sync_n,
    output logic        fab_rst_n,
    output logic        fab_rst_in_dsp_n,
    output logic        dsp_rst_in_fab_n,
    input  logic        run_req,
    input  logic        weights_valid,
    input  logic        wl_req,
    output logic        run_dsp,
    output logic        weights_valid_dsp,
    output logic        wl_req_dsp,
    input  logic        active,
    input  logic        wl_ack,
    input  logic        pulse_error,
    input  logic        frame_error,
`ifdef FREEPORT_AZR_CLIPPED
    input  logic        clipped,
`endif
    input  logic [15:0] blind_count_gray,
    output logic        active_fab,
    output logic        wl_ack_fab,
    output logic        pulse_error_fab,
    output logic        frame_error_fab,
`ifdef FREEPORT_AZR_CLIPPED
    output logic        clipped_fab,
`endif
    output logic [15:0] blind_count_gray_fab
);

    // resets of each domain
    reset_sync #(
        .SYNC_ASSERT(1'b0)
    ) u_reset_dsp (
        .clk       (clk_dsp),
        .rst_n     (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_sync_n(dsp_rst_n)
    );

    reset_sync #(
        .SYNC_ASSERT(1'b1)
    ) u_reset_dsp_sync (
        .clk       (clk_dsp),
        .rst_n     (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_sync_n(dsp_rst_sync_n)
    );

    reset_sync #(
        .SYNC_ASSERT(1'b0)
    ) u_reset_fab (
        .clk       (clk_fab),
        .rst_n     (rst_fab_n),
        .scan_mode (scan_mode),
        .rst_sync_n(fab_rst_n)
    );

    // each reset into the other domain
    reset_sync #(
        .SYNC_ASSERT(1'b1)
    ) u_reset_fab_in_dsp (
        .clk       (clk_dsp),
        .rst_n     (rst_fab_n),
        .scan_mode (scan_mode),
        .rst_sync_n(fab_rst_in_dsp_n)
    );

    reset_sync #(
        .SYNC_ASSERT(1'b1)
    ) u_reset_dsp_in_fab (
        .clk       (clk_fab),
        .rst_n     (rst_dsp_n),
        .scan_mode (scan_mode),
        .rst_sync_n(dsp_rst_in_fab_n)
    );

    // fabric to datapath
    sync_2ff u_sync_run (
        .clk  (clk_dsp),
        .rst_n(dsp_rst_n),
        .d    (run_req),
        .q    (run_dsp)
    );

    sync_2ff u_sync_weights_valid (
        .clk  (clk_dsp),
        .rst_n(dsp_rst_n),
        .d    (weights_valid),
        .q    (weights_valid_dsp)
    );

    sync_2ff u_sync_wl_req (
        .clk  (clk_dsp),
        .rst_n(dsp_rst_n),
        .d    (wl_req),
        .q    (wl_req_dsp)
    );

    // datapath to fabric
    // active resets to 1 so that the fabric side treats the datapath as busy
    // until the synchronizer has sampled it
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_sync_active (
        .clk  (clk_fab),
        .rst_n(fab_rst_n),
        .d    (active),
        .q    (active_fab)
    );

    sync_2ff u_sync_wl_ack (
        .clk  (clk_fab),
        .rst_n(fab_rst_n),
        .d    (wl_ack),
        .q    (wl_ack_fab)
    );

    sync_2ff u_sync_pulse_error (
        .clk  (clk_fab),
        .rst_n(fab_rst_n),
        .d    (pulse_error),
        .q    (pulse_error_fab)
    );

    sync_2ff u_sync_frame_error (
        .clk  (clk_fab),
        .rst_n(fab_rst_n),
        .d    (frame_error),
        .q    (frame_error_fab)
    );

`ifdef FREEPORT_AZR_CLIPPED
    sync_2ff u_sync_clipped (
        .clk  (clk_fab),
        .rst_n(fab_rst_n),
        .d    (clipped),
        .q    (clipped_fab)
    );
`endif

    // the count is Gray coded, so one bit changes per datapath cycle; the
    // bus skew into these synchronizers must stay below one clk_dsp period
    for (genvar i = 0; i < 16; i++) begin : g_count
        sync_2ff u_sync (
            .clk  (clk_fab),
            .rst_n(fab_rst_n),
            .d    (blind_count_gray[i]),
            .q    (blind_count_gray_fab[i])
        );
    end

endmodule
