diff -ruN a/rtl/ahb_regfile.sv b/rtl/ahb_regfile.sv
--- a/rtl/ahb_regfile.sv
+++ b/rtl/ahb_regfile.sv
@@ -20,6 +20,7 @@
     input  logic          wl_ack_fab,
     input  logic          pulse_error_fab,
     input  logic          frame_error_fab,
+    input  logic          clipped_fab,
     input  logic [15:0]   blind_count_gray_fab,
     input  logic [95:0]   wl_rdata,
     output logic          run_req,
@@ -483,7 +484,7 @@
         hrdata = 32'd0;
         case (data_address)
             WORD_CTRL: hrdata = {30'd0, weights_valid, ctrl_run};
-            WORD_STATUS: hrdata = {25'd0, frame_error_fab, pulse_error_fab, dsp_reset_seen, read_done, load_busy, tables_ready, idle};
+            WORD_STATUS: hrdata = {24'd0, clipped_fab, frame_error_fab, pulse_error_fab, dsp_reset_seen, read_done, load_busy, tables_ready, idle};
             WORD_DELAY: hrdata = {12'd0, bin_delay};
             WORD_BLANK: hrdata = {22'd0, blank_length};
             WORD_SEQLEN: hrdata = {26'd0, sequence_length};
diff -ruN a/rtl/crossings.sv b/rtl/crossings.sv
--- a/rtl/crossings.sv
+++ b/rtl/crossings.sv
@@ -19,11 +19,13 @@
     input  logic        wl_ack,
     input  logic        pulse_error,
     input  logic        frame_error,
+    input  logic        clipped,
     input  logic [15:0] blind_count_gray,
     output logic        active_fab,
     output logic        wl_ack_fab,
     output logic        pulse_error_fab,
     output logic        frame_error_fab,
+    output logic        clipped_fab,
     output logic [15:0] blind_count_gray_fab
 );
 
@@ -129,6 +131,13 @@
         .q    (frame_error_fab)
     );
 
+    sync_2ff u_sync_clipped (
+        .clk  (clk_fab),
+        .rst_n(fab_rst_n),
+        .d    (clipped),
+        .q    (clipped_fab)
+    );
+
     // the count is Gray coded, so one bit changes per datapath cycle; the
     // bus skew into these synchronizers must stay below one clk_dsp period
     for (genvar i = 0; i < 16; i++) begin : g_count
diff -ruN a/rtl/freeport_azr.sv b/rtl/freeport_azr.sv
--- a/rtl/freeport_azr.sv
+++ b/rtl/freeport_azr.sv
@@ -51,11 +51,13 @@
     logic          wl_ack;
     logic          pulse_error;
     logic          frame_error;
+    logic          clipped;
     logic [15:0]   blind_count_gray;
     logic          active_fab;
     logic          wl_ack_fab;
     logic          pulse_error_fab;
     logic          frame_error_fab;
+    logic          clipped_fab;
     logic [15:0]   blind_count_gray_fab;
 
     // tables and weight load
@@ -135,11 +137,13 @@
         .wl_ack               (wl_ack),
         .pulse_error          (pulse_error),
         .frame_error          (frame_error),
+        .clipped              (clipped),
         .blind_count_gray     (blind_count_gray),
         .active_fab           (active_fab),
         .wl_ack_fab           (wl_ack_fab),
         .pulse_error_fab      (pulse_error_fab),
         .frame_error_fab      (frame_error_fab),
+        .clipped_fab          (clipped_fab),
         .blind_count_gray_fab (blind_count_gray_fab)
     );
 
@@ -165,6 +169,7 @@
         .wl_ack_fab           (wl_ack_fab),
         .pulse_error_fab      (pulse_error_fab),
         .frame_error_fab      (frame_error_fab),
+        .clipped_fab          (clipped_fab),
         .blind_count_gray_fab (blind_count_gray_fab),
         .wl_rdata             (wl_rdata),
         .run_req              (run_req),
@@ -312,6 +317,7 @@
         .clk          (clk_dsp),
         .rst_n        (dsp_rst_n),
         .scan_en      (scan_en),
+        .run_start    (run_start),
         .tap_valid    (tap_valid),
         .tap_sol      (tap_sol),
         .taps         (taps),
@@ -319,7 +325,8 @@
         .sample_valid (sample_valid),
         .sample_sol   (sample_sol),
         .sample_i     (sample_i),
-        .sample_q     (sample_q)
+        .sample_q     (sample_q),
+        .clipped      (clipped)
     );
 
     output_buffer u_output (
diff -ruN a/rtl/mac_array.sv b/rtl/mac_array.sv
--- a/rtl/mac_array.sv
+++ b/rtl/mac_array.sv
@@ -4,6 +4,7 @@
     input  logic               clk,
     input  logic               rst_n,
     input  logic               scan_en,
+    input  logic               run_start,
     input  logic               tap_valid,
     input  logic               tap_sol,
     input  logic [TAPS*32-1:0] taps,
@@ -11,7 +12,8 @@
     output logic               sample_valid,
     output logic               sample_sol,
     output logic [15:0]        sample_i,
-    output logic [15:0]        sample_q
+    output logic [15:0]        sample_q,
+    output logic               clipped
 );
 
     // six products of 16 by 16 bits and the rounding half fit in 34 bits, so every vector is
@@ -48,6 +50,8 @@
     logic [WIDTH-1:2]            total_q;
     logic [WIDTH-15:0]           sum_i;
     logic [WIDTH-15:0]           sum_q;
+    logic                        clip_i;
+    logic                        clip_q;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -132,6 +136,18 @@
     assign sample_i     = saturate(sum_i);
     assign sample_q     = saturate(sum_q);
 
+    // sticky clip
+    assign clip_i = sum_i[WIDTH-15:15] != {(WIDTH-29){sum_i[WIDTH-15]}};
+    assign clip_q = sum_q[WIDTH-15:15] != {(WIDTH-29){sum_q[WIDTH-15]}};
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clipped <= 1'b0;
+        end else begin
+            clipped <= (clipped && !run_start) || (valid_s6 && (clip_i || clip_q));
+        end
+    end
+
     // each row is a booth digit times x, inverted when negative. the row's sign bit is stored
     // inverted and a constant takes off 2^16 for every row, so no row is sign-extended. the
     // +1 of a negative row sits in the low bits of the next row.
