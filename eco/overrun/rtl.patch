--- a/rtl/csf.sv
+++ b/rtl/csf.sv
@@ -151,6 +151,33 @@
   end
 
   // ------------------------------------------------------------------------------
+  // Input overrun
+  // ------------------------------------------------------------------------------
+
+  logic [1:0]       taken_history;
+  logic             overrun_set;
+  logic             overrun_clear;
+  logic             overrun_flag;
+
+  // sample_valid is low after every cycle in reset, so the history needs no
+  // reset of its own and counts cycles in reset as cycles without a sample.
+  always_ff @(posedge clk_core) begin
+    taken_history <= {taken_history[0], sample_valid};
+  end
+
+  assign overrun_set = in_valid & ~core_reset & (sample_valid | (|taken_history));
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      overrun_flag <= 1'b0;
+    end else if (overrun_set) begin
+      overrun_flag <= 1'b1;
+    end else if (overrun_clear) begin
+      overrun_flag <= 1'b0;
+    end
+  end
+
+  // ------------------------------------------------------------------------------
   // Cascade and detectors
   // ------------------------------------------------------------------------------
 
@@ -230,6 +257,7 @@
   logic [15:0]      set_owner;
   logic [15:0]      set_pending;
   logic [31:0]      status;
+  logic [31:0]      status_word;
 
   csf_controller u_controller (
     .clk            (clk_core),
@@ -267,6 +295,8 @@
     .status         (status)
   );
 
+  assign status_word = {status[31:18], overrun_flag, status[16:0]};
+
   // ------------------------------------------------------------------------------
   // Filter paths
   // ------------------------------------------------------------------------------
@@ -401,12 +431,13 @@
     .class_map        (class_map),
     .desc_ratio       (desc_ratio),
     .desc_valid       (desc_valid),
-    .status           (status),
+    .status           (status_word),
     .set_owner        (set_owner),
     .set_pending      (set_pending),
     .owner_request    (owner_request),
     .owner_release    (owner_release),
     .timeout_clear    (timeout_clear),
+    .overrun_clear    (overrun_clear),
     .coef_req         (coef_req),
     .coef_write       (coef_write),
     .coef_column      (coef_column),
--- a/rtl/csf_regs.sv
+++ b/rtl/csf_regs.sv
@@ -54,6 +54,7 @@
   output logic [15:0]      owner_request,
   output logic [15:0]      owner_release,
   output logic             timeout_clear,
+  output logic             overrun_clear,
 
   output logic [1:0]       coef_req,
   output logic             coef_write,
@@ -563,4 +564,9 @@
   assign owner_release = release_bits & {16{reg_edge}};
   assign timeout_clear = clear_bit & reg_edge;
 
+  // The overrun clear is decoded from the event state, which lasts one register
+  // clock cycle like clear_bit, so that it needs no register of its own.
+  assign overrun_clear = (write_state == W_EVENT) & (write_select == SEL_STATUS) & write_strobe[2]
+                       & write_data[17] & reg_edge;
+
 endmodule
