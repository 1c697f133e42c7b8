--- a/rtl/csf.sv
+++ b/rtl/csf.sv
@@ -184,6 +184,23 @@
     end
   end
 
+  // From release 1.6 of csf_c3 the output is held invalid from an overrun to
+  // the next core reset. The hold register takes the flag one cycle after it
+  // sets, so that a STATUS clear, which can come at the earliest in that
+  // cycle, never lifts it, and only the core reset clears it. out_valid is
+  // low from the third cycle after the one in which the overrun's second
+  // sample is taken (Pulsatilla-CSF interface, section 2.1), which lies well
+  // ahead of the first output that the overrun's first sample can reach.
+  logic             overrun_hold;
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      overrun_hold <= 1'b0;
+    end else if (overrun_flag) begin
+      overrun_hold <= 1'b1;
+    end
+  end
+
   // ------------------------------------------------------------------------------
   // Cascade and detectors
   // ------------------------------------------------------------------------------
@@ -384,6 +401,7 @@
     .fade_armed    (fade_armed),
     .cut_armed     (cut_armed),
     .xfade_shift   (xfade_shift),
+    .output_hold   (overrun_hold),
     .switch_done   (switch_done),
     .busy          (crossfade_busy),
     .out_valid     (out_valid),
@@ -467,14 +485,29 @@
   // ------------------------------------------------------------------------------
 
   // Two full paths at one ratio run one schedule, so their outputs come in the
-  // same cycle.
-  assert property (@(posedge clk_core) disable iff (core_reset)
+  // same cycle. Before the first core reset the paths hold their power-up
+  // state, so the check waits for the first core reset. The flag that marks it
+  // starts at 0 in simulation, whatever the start of the other registers, and
+  // is not synthesized.
+`ifndef SYNTHESIS
+  logic core_reset_seen = 1'b0;
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      core_reset_seen <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk_core) disable iff (core_reset || !core_reset_seen)
     (history_full == 2'b11 && path0_ratio == path1_ratio) |-> (y_valid[0] == y_valid[1]));
+`endif
 
   // An output of the active path reaches the port within seven cycles. The
   // check looks back from the seventh cycle, and a core reset in between
-  // empties the pipeline, so it then holds nothing.
-  assert property (@(posedge clk_core) disable iff (core_reset)
+  // empties the pipeline, so it then holds nothing. The overrun hold is
+  // sticky up to the next core reset, so with the hold low now it was low
+  // over the whole window, and with it high the output is held by design.
+  assert property (@(posedge clk_core) disable iff (core_reset || overrun_hold)
     ($past(output_enable && y_valid[active_path] && !core_reset, 7)
      && !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3)
      && !$past(core_reset, 4) && !$past(core_reset, 5) && !$past(core_reset, 6))
--- a/rtl/csf_crossfade.sv
+++ b/rtl/csf_crossfade.sv
@@ -22,6 +22,7 @@
   input  logic        fade_armed,
   input  logic        cut_armed,
   input  logic [3:0]  xfade_shift,
+  input  logic        output_hold,
   output logic        switch_done,
   output logic        busy,
 
@@ -256,6 +257,8 @@
   // Output register
   // ------------------------------------------------------------------------------
 
+  // output_hold marks every later output invalid. The data registers go on
+  // taking the pipeline's outputs, which are not specified while it holds.
   always_ff @(posedge clk_core) begin
     if (rst) begin
       out_valid <= 1'b0;
@@ -263,7 +266,7 @@
       out_q     <= 16'd0;
       out_set   <= 4'd0;
     end else begin
-      out_valid <= sum_valid;
+      out_valid <= sum_valid & ~output_hold;
       if (sum_valid) begin
         out_i   <= sum_i;
         out_q   <= sum_q;
