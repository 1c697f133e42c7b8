diff -ruN a/rtl/csf.sv b/rtl/csf.sv
--- a/rtl/csf.sv
+++ b/rtl/csf.sv
@@ -184,6 +184,23 @@
     end
   end
 
+  // From release 1.8 of csf_g11 the output is held invalid from an overrun to
+  // the next core reset. The hold register takes the flag one cycle after it
+  // sets, so that a STATUS clear, which can come at the earliest in that
+  // cycle, never lifts it, and only the core reset clears it. out_valid is
+  // low from the third cycle after the one in which the overrun's second
+  // sample is taken (Pulsatilla-CSF interface, section 6.1), which lies well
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
@@ -487,8 +505,10 @@
 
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
diff -ruN a/rtl/csf_crossfade.sv b/rtl/csf_crossfade.sv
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
diff -ruN a/rtl/csf_regs.sv b/rtl/csf_regs.sv
--- a/rtl/csf_regs.sv
+++ b/rtl/csf_regs.sv
@@ -65,7 +65,7 @@
   input  logic [31:0]      coef_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4353_4601;
+  localparam logic [31:0] BLOCK_ID = 32'h4353_4611;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
