--- a/tb/freeport_azr_tb.sv
+++ b/tb/freeport_azr_tb.sv
@@ -25,6 +25,7 @@
   localparam int DSP_RESET = 4;
   localparam int PULSE_ERROR = 5;
   localparam int FRAME_ERROR = 6;
+  localparam int CLIPPED = 7;
 
   localparam logic [31:0] RUN = 32'h1;
   localparam logic [31:0] WEIGHTS_VALID = 32'h2;
@@ -316,6 +317,9 @@
       fail($sformatf("pulse %0d line %0d bin %0d: got (%0d, %0d), model (%0d, %0d), gap code %0d",
                      out_line.pulse, out_line.index, out_bin, got_i, got_q,
                      out_line.i[out_bin], out_line.q[out_bin], out_line.gap[out_bin]));
+    // the sample left S6 before its beat; a clipped one has set CLIPPED by now
+    model.sample_out(out_line, out_bin);
+    out_beat_cycle[out_bin] = cycle;
 
     if (out_bin == BINS - 1) begin
       if (out_line.release_cycle >= 0 && az_low_cycle < out_first_cycle - 1100)
@@ -385,6 +389,60 @@
   longint rx_complete[$];
   int monitor_bin = 0;
 
+  // pulse data set by a test instead of random samples
+  bit pattern_on = 1'b0;
+  int pattern_i[BINS];
+  int pattern_q[BINS];
+
+  // edge of each beat of the line in progress, as the output checker counts it
+  longint out_beat_cycle[BINS];
+
+  // With rise_follow set, a CTRL write that sets RUN (and keeps WEIGHTS_VALID) reaches the model
+  // at the clk_dsp edge rise_edges after the first that follows the write, after that edge's beat:
+  // the sample in S6 in the cycle before that edge has its beat at the next edge and sets CLIPPED
+  // again, the set winning over the clear.
+  longint rise_model_edge = -1;
+  bit rise_follow = 1'b0;
+  int rise_edges = 2;
+  bit rise_model_done = 1'b0;
+
+  // CTRL writes as they land: the clk_dsp count at the clk_fab edge that ends the data phase, so
+  // the first clk_dsp edge after the write sees cycle equal to ctrl_land_cycle
+  bit ctrl_phase = 1'b0;
+  longint ctrl_land_cycle = -1;
+  realtime ctrl_land_time = 0.0;
+
+  always @(posedge clk_fab) begin
+    if (!rst_fab_n) begin
+      ctrl_phase = 1'b0;
+    end else begin
+      if (ctrl_phase && hready) begin
+        ctrl_land_cycle = cycle;
+        ctrl_land_time = $realtime;
+        if (rise_follow && hwdata[0])
+          rise_model_edge = cycle + rise_edges;
+      end
+      if (hready)
+        ctrl_phase = hsel && htrans[1] && hwrite && haddr == CTRL && hsize == 3'd2;
+    end
+  end
+
+  initial begin : rise_model
+    forever begin
+      @(posedge clk_dsp);
+      #0.05;
+      if (rise_model_edge >= 0 && cycle == rise_model_edge + 1) begin
+        if (out_active)
+          model.run_rise_with_sample(out_line, out_bin);
+        else
+          model.run_rise_with_sample(null, -1);
+        model.weights_valid = 1;
+        rise_model_edge = -1;
+        rise_model_done = 1'b1;
+      end
+    end
+  end
+
   always @(posedge clk_dsp) begin
     if (rst_dsp_n && rx_valid && rx_ready === 1'b1) begin
       int queued;
@@ -717,7 +775,8 @@
           dsp_cycles(random_range(1, 3));
         end
         rx_sent_bin = bin;
-        send_beat(bin == 0, position, random_sample(), random_sample());
+        send_beat(bin == 0, position, pattern_on ? 16'(pattern_i[bin]) : random_sample(),
+                  pattern_on ? 16'(pattern_q[bin]) : random_sample());
         if (bin == BINS - 1)
           rx_last_complete_cycle = cycle;
       end
@@ -908,6 +967,8 @@
       if (status[PULSE_ERROR] !== model.pulse_error || status[FRAME_ERROR] !== model.frame_error)
         fail($sformatf("%s: PULSE_ERROR %0d FRAME_ERROR %0d, model %0d %0d", what,
                        status[PULSE_ERROR], status[FRAME_ERROR], model.pulse_error, model.frame_error));
+      if (status[CLIPPED] !== model.clipped)
+        fail($sformatf("%s: CLIPPED %0d, model %0d", what, status[CLIPPED], model.clipped));
       read_reg(BLIND_COUNT, count);
       if (count !== 32'(model.blind_count))
         fail($sformatf("%s: BLIND_COUNT %0d, model %0d", what, count, model.blind_count));
@@ -1244,6 +1305,24 @@
       sample = '{-32768, -32768, -32768, -32768, -32768, -32768};
       if (resample(weight, sample) != -32768)
         fail("model: negative saturation");
+
+      // clipped: the rounded value outside -32768 to 32767, with weights 1 and 1/16384
+      weight = '{16384, 1, 0, 0, 0, 0};
+      sample = '{32767, 8191, 0, 0, 0, 0};
+      if (rounded_sum(weight, sample) != 32767 || resample_clipped(weight, sample))
+        fail("model: rounded 32767 is not clipped");
+      sample[1] = 8192;
+      if (rounded_sum(weight, sample) != 32768 || !resample_clipped(weight, sample) || resample(weight, sample) != 32767)
+        fail("model: rounded 32768 is clipped");
+      sample = '{-32768, -8192, 0, 0, 0, 0};
+      if (rounded_sum(weight, sample) != -32768 || resample_clipped(weight, sample))
+        fail("model: rounded -32768 is not clipped");
+      sample[1] = -8193;
+      if (rounded_sum(weight, sample) != -32769 || !resample_clipped(weight, sample) || resample(weight, sample) != -32768)
+        fail("model: rounded -32769 is clipped");
+      if (model.clipped_next(0, 1, 1) != 1 || model.clipped_next(1, 0, 1) != 0 || model.clipped_next(1, 0, 0) != 1
+          || model.clipped_next(0, 0, 0) != 0)
+        fail("model: CLIPPED set wins over the clear of a RUN rise");
     endfunction
 
     // workload: shortest supported pulse interval, two lines per pulse, az_ready high
@@ -1284,7 +1363,7 @@
       dsp_cycles(200);
 
       if (load_index >= 0) begin
-        values = random_set(9000);
+        values = random_set(32767);
         load_set(load_index, values);
         check_set(load_index, "load while az_ready low");
       end
@@ -1314,7 +1393,8 @@
       train_length = 8;
       write_tables(random_echo_tables(8, phases, 2));
       load_phases(phases, 9000);
-      load_set(spare, random_set(9000));
+      // the spare set has full-scale weights; no line uses it
+      load_set(spare, random_set(32767));
       data_limit = 16000;
       start_run(1);
       az_ready_percent = 85;
@@ -1334,6 +1414,10 @@
       expect_lines(2 * (pulses - 6), "backpressure");
       if (rx_ready_low == 0)
         fail("rx_ready never held the range input while az_ready was low");
+      // only valid samples set CLIPPED: no output sample clips in this run, while the full-scale
+      // spare set is loaded and read back in the free cycles of held lines
+      if (model.clipped || model.cover_clip_i[0] + model.cover_clip_i[1] + model.cover_clip_q[0] + model.cover_clip_q[1] != 0)
+        fail("backpressure: an output sample clipped, so CLIPPED staying 0 is not tested");
       expect_errors("backpressure");
     endtask
 
@@ -1361,7 +1445,8 @@
       fab_wait(6);
       expect_reg(CTRL, run ? RUN : 32'h0, 32'h3, "CTRL after datapath reset");
       read_status(status);
-      if (!status[DSP_RESET] || status[LOAD_BUSY] || !status[TABLES_READY] || status[PULSE_ERROR] || status[FRAME_ERROR])
+      if (!status[DSP_RESET] || status[LOAD_BUSY] || !status[TABLES_READY] || status[PULSE_ERROR] || status[FRAME_ERROR]
+          || status[CLIPPED] !== model.clipped)
         fail($sformatf("STATUS 0x%02h after datapath reset", status[7:0]));
       read_reg(BLIND_COUNT, data);
       if (data != 0)
@@ -1404,6 +1489,8 @@
         fail("write to WDATA1 while the datapath is in reset got ERROR");
       if (result[3].rdata[LOAD_BUSY])
         fail("LOAD_BUSY set by a request refused in datapath reset");
+      if (result[3].rdata[CLIPPED])
+        fail("CLIPPED set in STATUS read in datapath reset");
       fab_wait(6);
       read_status(status);
       if (status[LOAD_BUSY] || !status[READ_DONE])
@@ -1414,6 +1501,46 @@
       expect_after_dsp_reset(1);
     endtask
 
+    // CLIPPED before a reset: the model has seen a clipped sample and STATUS shows it
+    task automatic expect_clipped_held(string what);
+      if (!model.clipped)
+        fail($sformatf("%s: no clipped sample yet, the reset case would not be tested", what));
+      fab_wait(4);
+      expect_status(CLIPPED, 1, what);
+    endtask
+
+    // STATUS in every clk_fab cycle from the first one after a reset ends. After a fabric reset the
+    // first read waits while hreadyout is low and completes with reset values; the synchronizer of
+    // CLIPPED leaves reset with the fabric side, two clk_fab edges after the release, and shows the
+    // datapath's value two or three cycles later, by the fourth read whatever the read path. held
+    // says that the datapath holds CLIPPED at 1. With late set, the reads follow a first access made
+    // in the reset, so they start one cycle later, and only settle by the third is judged.
+    task automatic status_after_reset(string what, bit fabric, bit held, bit late = 1'b0);
+      ahb_request_t list[$];
+      ahb_response_t result[$];
+      string series;
+      for (int n = 0; n < 10; n++)
+        list.push_back(request(1'b0, STATUS));
+      ahb_run(list, result);
+      series = "";
+      foreach (result[n]) begin
+        series = {series, $sformatf(" %02h", result[n].rdata[7:0])};
+        if (result[n].error)
+          fail($sformatf("%s: read %0d of STATUS got ERROR", what, n));
+      end
+      $display("note: STATUS from the first cycle after %s:%s", what, series);
+      if (fabric && !late && result[0].rdata[CLIPPED] !== 1'b0)
+        fail($sformatf("%s: first STATUS read gives CLIPPED %0d, not its reset value", what, result[0].rdata[CLIPPED]));
+      for (int n = 1; n < result.size(); n++)
+        if (result[n - 1].rdata[CLIPPED] === 1'b1 && result[n].rdata[CLIPPED] !== 1'b1)
+          fail($sformatf("%s: CLIPPED fell at read %0d:%s", what, n, series));
+      for (int n = (fabric ? 3 - late : 0); n < result.size(); n++)
+        if (result[n].rdata[CLIPPED] !== held)
+          fail($sformatf("%s: CLIPPED %0d at read %0d, expected %0d:%s", what, result[n].rdata[CLIPPED], n, held, series));
+      if (model.clipped != held)
+        fail($sformatf("%s: model CLIPPED %0d, expected %0d", what, model.clipped, held));
+    endtask
+
     task automatic test_resets();
       int phases[$] = '{7, 20};
       int base;
@@ -1439,11 +1566,14 @@
           rx_stop();
         end
       join
+      // from the simulator's start state, or random flip-flops at gate level
+      status_after_reset("both resets at power-up", 1'b1, 1'b0);
       wait_status(TABLES_READY, 1, 50, "TABLES_READY after power-up");
 
+      // weights large enough that every line has clipped samples
       train_length = 8;
       write_tables(random_echo_tables(8, phases, 2));
-      load_phases(phases, 9000);
+      load_phases(phases, 20000);
       data_limit = 20000;
       start_run(1);
 
@@ -1454,6 +1584,7 @@
       stream_interval = 1040;
       while (lines_seen < 1)
         dsp_edge();
+      expect_clipped_held("before the datapath reset");
       wait_mid_line_quiet();
       wait_clean(reset_ns);
       accept_before = rx_sol_accept.size();
@@ -1464,6 +1595,8 @@
           stream_kick = 1'b1;
         end
       join
+      // datapath reset alone, in mid-traffic: CLIPPED is cleared
+      status_after_reset("datapath reset alone", 1'b0, 1'b0);
       while (rx_sol_accept.size() == accept_before)
         dsp_edge();
       if (rx_sol_accept[$] > rx_sol_offer[$] + 25)
@@ -1493,6 +1626,7 @@
       base = lines_seen;
       while (lines_seen < base + 1)
         dsp_edge();
+      expect_clipped_held("before the fabric reset");
       wait_mid_line_quiet();
       az_hold = 1'b1;
       saved = tables;
@@ -1505,6 +1639,8 @@
           first_access_read(CTRL, 32'h0, "fabric reset");
         end
       join
+      // the datapath keeps CLIPPED through a fabric reset alone
+      status_after_reset("fabric reset alone, after the first access", 1'b1, 1'b1, 1'b1);
       clear_model_tables();
       read_status(status);
       if (status[TABLES_READY] || status[IDLE] || status[DSP_RESET] || status[READ_DONE] || status[LOAD_BUSY])
@@ -1537,6 +1673,21 @@
       stream_stop();
       wait_drain(3000);
 
+      // fabric reset alone with STATUS read from the first cycle after it: reset values first,
+      // then CLIPPED again from the datapath two or three cycles after the synchronizer leaves reset
+      expect_clipped_held("before the second fabric reset");
+      hold_reset(FAB, reset_ns);
+      status_after_reset("fabric reset alone", 1'b1, 1'b1);
+      wait_status(TABLES_READY, 1, 50, "TABLES_READY after the second fabric reset");
+      // both at their minimum length with CLIPPED set: cleared
+      reset_both(reset_ns);
+      status_after_reset("both resets at minimum length", 1'b1, 1'b0);
+      wait_status(TABLES_READY, 1, 50, "TABLES_READY after both resets at minimum length");
+      read_status(status);
+      if (status[DSP_RESET])
+        write_reg(STATUS, 32'h10);
+      expect_errors("after both resets at minimum length");
+
       // restart on the kept weights, then both resets together in mid-line
       write_tables(random_echo_tables(8, phases, 2));
       start_run(1);
@@ -1548,6 +1699,7 @@
       base = lines_seen;
       while (lines_seen < base + 2)
         dsp_edge();
+      expect_clipped_held("before both resets in mid-line");
       wait_mid_line_quiet();
       wait_clean(reset_ns);
       fork
@@ -1560,11 +1712,12 @@
           first_access_read(CTRL, 32'h0, "both resets");
         end
       join
+      status_after_reset("both resets in mid-line, after the first access", 1'b1, 1'b0, 1'b1);
       clear_model_tables();
       wait_status(TABLES_READY, 1, 50, "TABLES_READY after both resets");
       read_status(status);
       $display("note: STATUS 0x%02h after both resets released together", status[7:0]);
-      if (status[LOAD_BUSY] || status[PULSE_ERROR] || status[FRAME_ERROR] || !status[IDLE])
+      if (status[LOAD_BUSY] || status[PULSE_ERROR] || status[FRAME_ERROR] || status[CLIPPED] || !status[IDLE])
         fail($sformatf("STATUS 0x%02h after both resets", status[7:0]));
       stream_stop();
       if (status[DSP_RESET])
@@ -1867,6 +2020,314 @@
     // BLIND_COUNT to saturation. Position 0 is blind at bins 6 to 505 and position 1 from bin 300
     // on, so 506 samples of every line have two or more blind candidates.
 
+
+    // CLIPPED. With no blind bins and newest 0, a line of pulse P takes tap 0 from pulse P and tap 1
+    // from pulse P-1; set CLIP_SET gives them the weights 1 and 1/16384, so the rounded value is
+    // floor((16384 a + b + 8192) / 16384) for a sample a of pulse P and b of pulse P-1.
+
+    // pairs (a, b) whose rounded value is exactly 32767 or -32768: not clipped
+    function automatic void bound_pair(int combo, output int a, output int b);
+      case (combo)
+        0: begin a = 32767; b = 8191; end       // 32767.99994 rounds to 32767, the largest sum below 32768
+        1: begin a = 32767; b = -8192; end      // exactly 32767
+        2: begin a = -32768; b = -8192; end     // exactly -32768, the smallest sum not clipped
+        3: begin a = -32768; b = 8191; end      // -32767.00006 rounds to -32768
+        4: begin a = 32767; b = 0; end          // 32767.5 rounds to 32767
+        default: begin a = -32768; b = 0; end   // -32767.5 rounds to -32768
+      endcase
+    endfunction
+
+    // pairs whose rounded value is 32768 or -32769: clipped
+    function automatic void clip_pair(int kind, output int a, output int b);
+      case (kind)
+        0: begin a = 32767; b = 8192; end       // exactly 32768, the smallest sum that clips
+        1: begin a = 32767; b = 16383; end      // 32768.99994 rounds to 32768
+        2: begin a = -32768; b = -8193; end     // -32768.00006 rounds to -32769, the largest sum that clips
+        default: begin a = -32768; b = -16384; end  // exactly -32769
+      endcase
+    endfunction
+
+    localparam int CLIP_PHASE = 13;
+    localparam int CLIP_SET = CLIP_PHASE * 8 + 7;
+
+    task automatic clip_setup();
+      tables_t value;
+      line_fields_t fields;
+      weight_set_t unit;
+      int phases[$] = '{CLIP_PHASE};
+      value = random_echo_tables(8, phases, 1);
+      value.delay = 20'hF_FFFF;
+      fields = '{phase: CLIP_PHASE, newest: 0, grow: 0, centre: 3, tie: 0};
+      for (int k = 0; k < POSITIONS; k++)
+        value.sched[k] = pack_entry(1, fields, fields);
+      write_tables(value);
+      unit = '{16384, 1, 0, 0, 0, 0};
+      load_set(CLIP_SET, unit);
+      train_length = 8;
+    endtask
+
+    // seven pulses: random data, then b of each bin in pulse 5 and a in pulse 6
+    task automatic clip_pulses(int a_i[BINS], int b_i[BINS], int a_q[BINS], int b_q[BINS], int interval = 512);
+      train_position = 0;
+      for (int n = 0; n < 7; n++) begin
+        for (int bin = 0; bin < BINS; bin++) begin
+          pattern_i[bin] = (n == 5) ? b_i[bin] : a_i[bin];
+          pattern_q[bin] = (n == 5) ? b_q[bin] : a_q[bin];
+        end
+        pattern_on = (n >= 5);
+        wait_sol_time(rx_last_sol_cycle + interval);
+        send_pulse(next_position());
+      end
+      pattern_on = 1'b0;
+    endtask
+
+    // one line at the rounded bounds everywhere, with at most one clipped sample: channel 0 I,
+    // 1 Q, kind as clip_pair, at bin clip_bin (none if negative)
+    task automatic clip_line(string what, int clip_bin, int channel, int kind);
+      int a_i[BINS];
+      int b_i[BINS];
+      int a_q[BINS];
+      int b_q[BINS];
+      int clips_i[2];
+      int clips_q[2];
+      int bounds;
+      bit expected;
+      for (int bin = 0; bin < BINS; bin++) begin
+        bound_pair(bin % 6, a_i[bin], b_i[bin]);
+        bound_pair((bin + 3) % 6, a_q[bin], b_q[bin]);
+      end
+      if (clip_bin >= 0) begin
+        if (channel == 0)
+          clip_pair(kind, a_i[clip_bin], b_i[clip_bin]);
+        else
+          clip_pair(kind, a_q[clip_bin], b_q[clip_bin]);
+      end
+      expected = clip_bin >= 0;
+      clips_i = model.cover_clip_i;
+      clips_q = model.cover_clip_q;
+      bounds = model.cover_bound_i[0] + model.cover_bound_i[1] + model.cover_bound_q[0] + model.cover_bound_q[1];
+      start_run(1);
+      expect_status(CLIPPED, 0, {what, ", CLIPPED when RUN has risen"});
+      clip_pulses(a_i, b_i, a_q, b_q);
+      wait_drain(3000);
+      // the model agrees that the line holds exactly the case named
+      if (model.clipped != expected
+          || model.cover_clip_i[0] - clips_i[0] + model.cover_clip_i[1] - clips_i[1] != (expected && channel == 0)
+          || model.cover_clip_q[0] - clips_q[0] + model.cover_clip_q[1] - clips_q[1] != (expected && channel == 1)
+          || model.cover_bound_i[0] + model.cover_bound_i[1] + model.cover_bound_q[0] + model.cover_bound_q[1] - bounds
+             != 2 * BINS - expected)
+        fail($sformatf("%s: the model does not see the case (CLIPPED %0d)", what, model.clipped));
+      expect_errors(what);
+      expect_status(CLIPPED, expected, what);
+    endtask
+
+    task automatic test_clip_values();
+      weight_set_t full;
+      int a[BINS];
+      int b[BINS];
+      int ones[BINS];
+      int lows[BINS];
+      clip_setup();
+
+      // Rounded bounds: every sample of the line rounds to exactly 32767 or -32768, in I and Q,
+      // at both ends of the rounding step
+      clip_line("rounded bounds 32767 and -32768", -1, 0, 0);
+
+      // Only valid samples: pulses of full-scale data whose lines never start (WEIGHTS_VALID 0),
+      // and a set of full-scale weights loaded and read back while they are written. A sum over
+      // them would clip, but no such sample is output.
+      set_weights_valid(0);
+      foreach (ones[bin]) begin
+        ones[bin] = 32767;
+        lows[bin] = -32768;
+      end
+      full = '{32767, 32767, 32767, 32767, -32768, 32767};
+      fork
+        begin
+          for (int n = 0; n < 4; n++) begin
+            foreach (pattern_i[bin]) begin
+              pattern_i[bin] = ones[bin];
+              pattern_q[bin] = lows[bin];
+            end
+            pattern_on = 1'b1;
+            wait_sol_time(rx_last_sol_cycle + 512);
+            send_pulse(next_position());
+            pattern_on = 1'b0;
+          end
+        end
+        begin
+          dsp_cycles(300);
+          load_set(200, full);
+          check_set(200, "full-scale set read back while no line runs");
+          check_set(CLIP_SET, "unit set read back while no line runs");
+        end
+      join
+      wait_drain(3000);
+      if (model.clipped)
+        fail("only valid samples: the model has CLIPPED set");
+      expect_errors("only valid samples");
+      expect_status(CLIPPED, 0, "only valid samples: no output sample clipped");
+      stop_run();
+
+      // I alone and Q alone, positive and negative, at the first, a middle and the last bin
+      clip_line("I alone clipped, rounded 32768", 200, 0, 0);
+      // writes to bit 7 are ignored, and CLIPPED is sticky while RUN is low
+      write_reg(STATUS, 32'hFFFF_FFEF);
+      expect_status(CLIPPED, 1, "CLIPPED after a write of ones");
+      write_reg(STATUS, 32'h0);
+      expect_status(CLIPPED, 1, "CLIPPED after a write of zeros");
+      stop_run();
+      expect_status(CLIPPED, 1, "CLIPPED while RUN is low");
+      clip_line("I alone clipped, rounded -32769", 511, 0, 2);
+      stop_run();
+      clip_line("Q alone clipped, rounded 32768", 0, 1, 1);
+      stop_run();
+      clip_line("Q alone clipped, rounded -32769", 301, 1, 3);
+      stop_run();
+    endtask
+
+    // RUN rise in mid-line, against a clipped sample. RUN falls (the line completes) and rises
+    // again near a clipped sample of the line; another clipped sample 20 bins earlier has set
+    // CLIPPED before. The bench takes the datapath to see RUN rise in the cycle that ends at the
+    // third clk_dsp edge after the clk_fab edge that ends the CTRL write (edge RUN_RISE_EDGES after
+    // the first), two to three clk_dsp cycles after it, as for RUN falling after a fabric reset.
+    // With delta the edge at which the sample sets CLIPPED (the end of its S6 cycle, one edge
+    // before its beat) less the first clk_dsp edge after the write:
+    //   delta < RUN_RISE_EDGES   the sample is cleared: CLIPPED reads 0 after the rise
+    //   delta == RUN_RISE_EDGES  set and clear in one cycle, the set wins: CLIPPED never falls
+    //   delta > RUN_RISE_EDGES   cleared, then set again
+    localparam int RUN_RISE_EDGES = 2;
+
+    // first clk_dsp edge after time at, counted as the output checker counts edges
+    function automatic longint dsp_count_after(real at);
+      return longint'($floor((at - period_ns / 2.0) / period_ns)) + 1;
+    endfunction
+
+    task automatic test_clip_run_rise();
+      int trial_bin[9];
+      real trial_land[9];
+      int wish[9] = '{0, -1, 0, 1, 0, -2, 0, 1, 0};
+      int covered[int];
+      ahb_request_t list[$];
+      ahb_response_t result[$];
+      longint first_beat;
+      longint set_edge;
+      longint target;
+      real fab_origin;
+      int delta;
+      bit fell;
+      string series;
+
+      // b is 8192 in every sample of pulse 5, so a sample a of pulse 6 clips only at 32767
+      start_run(1);
+      train_position = 0;
+      for (int n = 0; n < 6; n++) begin
+        foreach (pattern_i[bin]) begin
+          pattern_i[bin] = 8192;
+          pattern_q[bin] = 8192;
+        end
+        pattern_on = (n == 5);
+        wait_sol_time(rx_last_sol_cycle + 512);
+        send_pulse(next_position());
+      end
+
+      // pulse 6 starts at edge target, its bin 511 comes 511 edges later and the line's bin 0 12
+      // after that. For each trial, the first bin from a base for which a clk_fab edge clear of the
+      // clk_dsp edges ends the RUN write at the wished distance from the sample's set.
+      wait_sol_time(rx_last_sol_cycle + 512);
+      target = cycle + 1;
+      first_beat = target + BINS - 1 + 12;
+      fab_origin = fab_phase_ns + fab_period_ns / 2.0;
+      foreach (trial_bin[j]) begin
+        trial_bin[j] = -1;
+        for (int bin = 40 + 52 * j; bin < 40 + 52 * j + 12 && trial_bin[j] < 0; bin++) begin
+          longint count;
+          real land;
+          count = first_beat + bin - 1 - RUN_RISE_EDGES - wish[j];
+          // the last clk_fab edge before clk_dsp edge number count, which is then the first after it
+          land = fab_origin + fab_period_ns * $floor((period_ns / 2.0 + period_ns * count - fab_origin) / fab_period_ns);
+          if (dsp_count_after(land) == count && edge_distance(land, period_ns / 2.0, period_ns / 2.0) > 0.5) begin
+            trial_bin[j] = bin;
+            trial_land[j] = land;
+          end
+        end
+        if (trial_bin[j] < 0)
+          fail($sformatf("RUN rise sweep: no bin for trial %0d", j));
+      end
+      foreach (pattern_i[bin]) begin
+        pattern_i[bin] = random_range(-12000, 12000);
+        pattern_q[bin] = random_range(-12000, 12000);
+      end
+      foreach (trial_bin[j]) begin
+        pattern_i[trial_bin[j]] = 32767;
+        pattern_q[trial_bin[j] - 20] = 32767;
+      end
+      pattern_on = 1'b1;
+      send_pulse(next_position());
+      pattern_on = 1'b0;
+      dsp_edge();
+      while (!out_active)
+        dsp_edge();
+      if (out_beat_cycle[0] != first_beat)
+        fail($sformatf("RUN rise sweep: line started at edge %0d, expected %0d", out_beat_cycle[0], first_beat));
+
+      foreach (trial_bin[j]) begin
+        // the RUN write lands at the seventh clk_fab edge after the launch
+        if ($realtime > trial_land[j] - 7.0 * fab_period_ns)
+          fail($sformatf("RUN rise sweep: trial %0d starts late", j));
+        #(trial_land[j] - 7.0 * fab_period_ns + 1.0 - $realtime);
+        list.delete();
+        list.push_back(request(1'b1, CTRL, WEIGHTS_VALID));
+        for (int n = 0; n < 3; n++)
+          list.push_back(request(1'b0, STATUS));
+        list.push_back(request(1'b1, CTRL, RUN | WEIGHTS_VALID));
+        for (int n = 0; n < 10; n++)
+          list.push_back(request(1'b0, STATUS));
+        model_run_fall();
+        rise_edges = RUN_RISE_EDGES;
+        rise_follow = 1'b1;
+        rise_model_done = 1'b0;
+        ahb_run(list, result);
+        rise_follow = 1'b0;
+        ctrl_value = RUN | WEIGHTS_VALID;
+        if (!rise_model_done)
+          fail("RUN rise sweep: the model did not take the rise");
+        if (out_beat_cycle[trial_bin[j]] != first_beat + trial_bin[j])
+          fail("RUN rise sweep: the line did not stream on consecutive cycles");
+        set_edge = first_beat + trial_bin[j] - 1;
+        delta = int'(set_edge - ctrl_land_cycle) - RUN_RISE_EDGES;
+        if (delta != wish[j] || ctrl_land_time != trial_land[j])
+          fail($sformatf("RUN rise sweep: trial %0d landed at %0d, planned %0d", j, delta, wish[j]));
+        covered[delta < -1 ? -1 : (delta > 1 ? 1 : delta)]++;
+
+        series = "";
+        fell = 1'b0;
+        for (int n = 1; n < list.size(); n++)
+          if (n != 4) begin
+            series = {series, $sformatf("%0d", result[n].rdata[CLIPPED])};
+            if (!result[n].rdata[CLIPPED])
+              fell = 1'b1;
+          end
+        $display("note: RUN rise sweep trial %0d: bin %0d sets CLIPPED %0d cycles after the rise, CLIPPED %s from the fall, model %0d",
+                 j, trial_bin[j], delta, series, model.clipped);
+        // the earlier sample holds CLIPPED at 1 through the fall, RUN low being no clear
+        for (int n = 1; n < 4; n++)
+          if (result[n].rdata[CLIPPED] !== 1'b1)
+            fail($sformatf("RUN rise sweep trial %0d: CLIPPED %0d while RUN is low", j, result[n].rdata[CLIPPED]));
+        if (result[list.size() - 1].rdata[CLIPPED] !== model.clipped || model.clipped != (delta >= 0))
+          fail($sformatf("RUN rise sweep trial %0d: CLIPPED %0d after a rise %0d cycles from the clipped sample, model %0d",
+                         j, result[list.size() - 1].rdata[CLIPPED], delta, model.clipped));
+        // set and RUN rise in one datapath cycle: the set wins, so CLIPPED never falls
+        if (delta == 0 && fell)
+          fail($sformatf("RUN rise sweep trial %0d: CLIPPED fell with the set and the RUN rise in one cycle (%s)", j, series));
+      end
+      if (!covered.exists(-1) || !covered.exists(1) || !covered.exists(0) || covered[0] < 4)
+        fail("RUN rise sweep: the trials missed a case around the rise");
+      wait_drain(3000);
+      expect_errors("RUN rise sweep");
+      stop_run();
+    endtask
+
     task automatic test_saturation();
       int phases[$] = '{10, 27};
       int offset[POSITIONS];
@@ -1928,6 +2389,12 @@
       expect_reg(BLIND_COUNT, COUNT_MAX, 32'hFFFF_FFFF, "BLIND_COUNT after RUN fell");
       start_run_reading("restart from a saturated count");
       expect_errors("restart from a saturated count");
+
+      // CLIPPED: cases of the rounded value, and RUN rises against a clipped sample
+      stop_run();
+      watchdog_cycles = cycle + 60000;
+      test_clip_values();
+      test_clip_run_rise();
     endtask
 
     // registers without reset and the weight SRAMs keep the simulator's start state until written
@@ -2444,7 +2911,7 @@
       other_percent = 60;
       write_reg(STATUS, 32'hFFFF_FFFF);
       read_status(status);
-      if (status[6:0] !== 7'b000_1011)
+      if (status[7:0] !== 8'b0000_1011)
         fail($sformatf("STATUS 0x%02h after writing ones", status[7:0]));
       foreach (writable[k])
         expect_reg(writable[k], shadow[writable[k]], 32'hFFFF_FFFF, "final register readback");
@@ -2528,6 +2995,9 @@
       fail("lines still expected at the end");
     $display("note: %0d lines checked, %0d pulses complete, %0d clk_dsp cycles, %0d line starts and %0d held pulse starts timed",
              lines_seen, model.pulses_complete, cycle, timed_starts, timed_releases);
+    $display("note: clipped samples I %0d above %0d below, Q %0d above %0d below; rounded bounds I %0d %0d, Q %0d %0d",
+             model.cover_clip_i[0], model.cover_clip_i[1], model.cover_clip_q[0], model.cover_clip_q[1],
+             model.cover_bound_i[0], model.cover_bound_i[1], model.cover_bound_q[0], model.cover_bound_q[1]);
     if (!failed)
       $display("BENCH PASS");
     $finish;
