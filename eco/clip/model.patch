--- a/model/azr_model_pkg.sv
+++ b/model/azr_model_pkg.sv
@@ -9,6 +9,8 @@
   localparam int SETS = 256;
   localparam int POSITIONS = 32;
   localparam int COUNT_MAX = 65535;
+  localparam longint SAMPLE_MAX = 32767;
+  localparam longint SAMPLE_MIN = -32768;
 
   typedef struct {
     int phase;
@@ -165,21 +167,38 @@
     return selection;
   endfunction
 
-  // weighted sum, round half up, saturate
-  function automatic int resample(int weight[6], int sample[TAPS]);
+  // weighted sum, rounded half up: floor((S + 2^13) / 2^14), before saturation
+  function automatic longint rounded_sum(int weight[6], int sample[TAPS]);
     longint sum;
-    longint value;
     sum = 0;
     for (int k = 0; k < TAPS; k++)
       sum += longint'(weight[k]) * longint'(sample[k]);
-    value = (sum + 64'sd8192) >>> 14;
-    if (value > 32767)
+    return (sum + 64'sd8192) >>> 14;
+  endfunction
+
+  // a rounded value outside -32768 to 32767 is changed by sat16: the sample is clipped
+  function automatic bit clipped_value(longint value);
+    return value > SAMPLE_MAX || value < SAMPLE_MIN;
+  endfunction
+
+  function automatic int saturate16(longint value);
+    if (value > SAMPLE_MAX)
       return 32767;
-    if (value < -32768)
+    if (value < SAMPLE_MIN)
       return -32768;
     return int'(value);
   endfunction
 
+  // weighted sum, round half up, saturate
+  function automatic int resample(int weight[6], int sample[TAPS]);
+    return saturate16(rounded_sum(weight, sample));
+  endfunction
+
+  // whether the weighted sum clips: its rounded value is outside -32768 to 32767
+  function automatic bit resample_clipped(int weight[6], int sample[TAPS]);
+    return clipped_value(rounded_sum(weight, sample));
+  endfunction
+
   function automatic int to_signed16(int value);
     bit [15:0] bits;
     bits = value[15:0];
@@ -194,6 +213,9 @@
     int i[BINS];
     int q[BINS];
     int gap[BINS];
+    bit clip_i[BINS];
+    bit clip_q[BINS];
+    int clip_count;
     int multi_count;
     longint complete_cycle;
     longint release_cycle = -1;
@@ -235,6 +257,7 @@
     // status
     bit pulse_error;
     bit frame_error;
+    bit clipped;
     int blind_count;
 
     azr_line expected[$];
@@ -253,6 +276,10 @@
     int cover_outside_newer;
     int cover_outside_older;
     int cover_saturated;
+    int cover_clip_i[2];      // clipped samples, [0] above 32767, [1] below -32768
+    int cover_clip_q[2];
+    int cover_bound_i[2];     // rounded values of exactly 32767 [0] and -32768 [1]
+    int cover_bound_q[2];
 
     function new();
       delay = 0;
@@ -288,6 +315,12 @@
       cover_outside_newer = 0;
       cover_outside_older = 0;
       cover_saturated = 0;
+      foreach (cover_clip_i[k]) begin
+        cover_clip_i[k] = 0;
+        cover_clip_q[k] = 0;
+        cover_bound_i[k] = 0;
+        cover_bound_q[k] = 0;
+      end
     endfunction
 
     function void clear_datapath();
@@ -305,6 +338,7 @@
       in_range = 0;
       pulse_error = 0;
       frame_error = 0;
+      clipped = 0;
       blind_count = 0;
     endfunction
 
@@ -338,6 +372,32 @@
         void'(expected.pop_back());
     endfunction
 
+    // CLIPPED: a valid sample of the line leaves the last stage of the multiply-accumulate array
+    // (S6). Only such a sample sets it, whether or not az_ready is high; lines that are dropped or
+    // cut never hand over their other samples. The set is sticky until run_rise or dsp_reset. The
+    // bench hands each sample over with its beat on az, which follows its cycle in S6.
+    function void sample_out(azr_line line, int bin);
+      if (line.clip_i[bin] || line.clip_q[bin])
+        clipped = 1;
+    endfunction
+
+    // the datapath sees RUN rise in the cycle in which a sample is in S6: the clear and the set
+    // meet in one cycle and the set wins, as for PULSE_ERROR
+    function void run_rise_with_sample(azr_line line, int bin);
+      run_rise();
+      if (line != null && bin >= 0 && bin < BINS)
+        sample_out(line, bin);
+    endfunction
+
+    // CLIPPED after one datapath cycle: set by a clipped sample in S6, else cleared by a RUN rise
+    function bit clipped_next(bit current, bit clipped_sample, bit run_rises);
+      if (clipped_sample)
+        return 1;
+      if (run_rises)
+        return 0;
+      return current;
+    endfunction
+
     function void line_done(azr_line line);
       blind_count += line.multi_count;
       if (blind_count > COUNT_MAX)
@@ -423,6 +483,7 @@
       line.position = line_position;
       line.fields = fields;
       line.multi_count = 0;
+      line.clip_count = 0;
       cover_newest[fields.newest]++;
       cover_grow[fields.grow]++;
       cover_centre[fields.centre]++;
@@ -449,8 +510,26 @@
           if (selection.zero[k])
             cover_zero++;
         end
-        line.i[bin] = resample(weight[set], sample_i);
-        line.q[bin] = resample(weight[set], sample_q);
+        begin
+          longint rounded_i;
+          longint rounded_q;
+          rounded_i = rounded_sum(weight[set], sample_i);
+          rounded_q = rounded_sum(weight[set], sample_q);
+          line.i[bin] = saturate16(rounded_i);
+          line.q[bin] = saturate16(rounded_q);
+          line.clip_i[bin] = clipped_value(rounded_i);
+          line.clip_q[bin] = clipped_value(rounded_q);
+          if (line.clip_i[bin] || line.clip_q[bin])
+            line.clip_count++;
+          if (line.clip_i[bin])
+            cover_clip_i[rounded_i < 0]++;
+          if (line.clip_q[bin])
+            cover_clip_q[rounded_q < 0]++;
+          if (rounded_i == SAMPLE_MAX || rounded_i == SAMPLE_MIN)
+            cover_bound_i[rounded_i < 0]++;
+          if (rounded_q == SAMPLE_MAX || rounded_q == SAMPLE_MIN)
+            cover_bound_q[rounded_q < 0]++;
+        end
         line.gap[bin] = selection.gap;
         if (selection.multi)
           line.multi_count++;
