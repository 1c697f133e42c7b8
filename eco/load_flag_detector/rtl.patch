--- a/rtl/csf_band_detector.sv
+++ b/rtl/csf_band_detector.sv
@@ -28,22 +28,26 @@
   // ------------------------------------------------------------------------------
 
   // A new ratio or window restarts the window count at the next output, and a
-  // power that arrives in the cycle of the change is dropped.
+  // power that arrives in the cycle of the change is dropped. A new ratio also
+  // empties the pipeline, since every sample in it belongs to the old stream.
   logic [1:0] ratio_q;
   logic [3:0] window_q;
+  logic       ratio_change;
   logic       restart;
 
+  // The ratio is followed during the core reset too, so that a ratio kept
+  // over the reset is no change.
   always_ff @(posedge clk) begin
+    ratio_q <= ratio;
     if (rst) begin
-      ratio_q  <= 2'd0;
       window_q <= 4'd8;
     end else begin
-      ratio_q  <= ratio;
       window_q <= window;
     end
   end
 
-  assign restart = rst | (ratio != ratio_q) | (window != window_q);
+  assign ratio_change = (ratio != ratio_q);
+  assign restart      = rst | ratio_change | (window != window_q);
 
   // ------------------------------------------------------------------------------
   // Stream selection
@@ -105,7 +109,7 @@
       shift_i     <= 15'sd0;
       shift_q     <= 15'sd0;
     end else begin
-      shift_valid <= select_valid;
+      shift_valid <= select_valid & ~ratio_change;
       if (select_valid) begin
         shift_odd <= select_phase[0];
         case (turn)
@@ -140,12 +144,26 @@
   logic signed [14:0] delay2_q;
   logic signed [14:0] delay3_i;
   logic signed [14:0] delay3_q;
+  logic [1:0]         fresh;
   logic               pair_valid;
   logic signed [15:0] outer_i;
   logic signed [15:0] outer_q;
   logic signed [15:0] inner_i;
   logic signed [15:0] inner_q;
 
+  // Samples of the present stream in the delay line. An output is taken only
+  // when all three delayed samples belong to it. The zeros of the reset stand
+  // for the samples before the first.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fresh <= 2'd3;
+    end else if (ratio_change) begin
+      fresh <= 2'd0;
+    end else if (shift_valid && (fresh != 2'd3)) begin
+      fresh <= fresh + 2'd1;
+    end
+  end
+
   // Pair sums, taken when an odd sample completes u[2m+1] .. u[2m-2]
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -161,7 +179,7 @@
       inner_i    <= 16'sd0;
       inner_q    <= 16'sd0;
     end else begin
-      pair_valid <= shift_valid & shift_odd;
+      pair_valid <= shift_valid & shift_odd & (fresh == 2'd3) & ~ratio_change;
       if (shift_valid) begin
         delay1_i <= shift_i;
         delay1_q <= shift_q;
@@ -195,7 +213,7 @@
       filter_i     <= 15'sd0;
       filter_q     <= 15'sd0;
     end else begin
-      filter_valid <= pair_valid;
+      filter_valid <= pair_valid & ~ratio_change;
       if (pair_valid) begin
         filter_i <= 15'(total_i >>> 3);
         filter_q <= 15'(total_q >>> 3);
@@ -217,7 +235,7 @@
       magnitude_i     <= 14'd0;
       magnitude_q     <= 14'd0;
     end else begin
-      magnitude_valid <= filter_valid;
+      magnitude_valid <= filter_valid & ~ratio_change;
       if (filter_valid) begin
         magnitude_i <= 14'(filter_i[14] ? -filter_i : filter_i);
         magnitude_q <= 14'(filter_q[14] ? -filter_q : filter_q);
@@ -255,7 +273,7 @@
       low_low_i     <= 14'd0;
       low_low_q     <= 14'd0;
     end else begin
-      partial_valid <= magnitude_valid;
+      partial_valid <= magnitude_valid & ~ratio_change;
       if (magnitude_valid) begin
         high_high_i <= high_i * high_i;
         high_high_q <= high_q * high_q;
@@ -281,12 +299,12 @@
       power_valid  <= 1'b0;
       power        <= 29'd0;
     end else begin
-      square_valid <= partial_valid;
+      square_valid <= partial_valid & ~ratio_change;
       if (partial_valid) begin
         square_i <= {1'b0, high_high_i, low_low_i} + {7'd0, high_low_i, 8'd0};
         square_q <= {1'b0, high_high_q, low_low_q} + {7'd0, high_low_q, 8'd0};
       end
-      power_valid <= square_valid;
+      power_valid <= square_valid & ~ratio_change;
       if (square_valid) begin
         power <= square_i + square_q;
       end
--- a/rtl/csf_filter_path.sv
+++ b/rtl/csf_filter_path.sv
@@ -165,27 +165,31 @@
 
     // History fill
     // The flag rises with the first output whose taps all lie after the load,
-    // so that no output started earlier is taken for a valid one.
+    // so that no output started earlier is taken for a valid one. It reads 0
+    // in the cycle of a load too, before its register is cleared.
     logic [8:0] taken;
     logic       fill_armed;
     logic [5:0] fill_count;
+    logic       fill_done;
+
+    assign history_full = fill_done & ~load;
 
     always_ff @(posedge clk)
         if (rst || load) begin
             taken        <= 9'd0;
             fill_armed   <= 1'b0;
             fill_count   <= 6'd0;
-            history_full <= 1'b0;
+            fill_done    <= 1'b0;
         end else begin
             if (selected_valid && (taken != window_size)) begin
                 taken <= taken + 9'd1;
             end
-            if (start && !fill_armed && !history_full && (taken >= window_size - 9'd1)) begin
+            if (start && !fill_armed && !fill_done && (taken >= window_size - 9'd1)) begin
                 fill_armed <= 1'b1;
                 fill_count <= fill_delay;
             end else if (fill_armed && (fill_count == 6'd0)) begin
                 fill_armed   <= 1'b0;
-                history_full <= 1'b1;
+                fill_done    <= 1'b1;
             end else if (fill_armed) begin
                 fill_count <= fill_count - 6'd1;
             end
