--- a/rtl/csf.sv
+++ b/rtl/csf.sv
@@ -63,6 +63,12 @@
   logic             clk_crossfade;
   logic             core_reset;
   logic             reg_reset;
+  logic             port_open;
+  logic             regs_awready;
+  logic             regs_wready;
+  logic             regs_bvalid;
+  logic             regs_arready;
+  logic             regs_rvalid;
   logic             reg_edge;
 
   logic             sample_valid;
@@ -129,7 +135,8 @@
     .core_reset     (core_reset),
     .reg_reset      (reg_reset),
     .reg_edge       (reg_edge),
-    .reg_clk_phase  (reg_clk_phase)
+    .reg_clk_phase  (reg_clk_phase),
+    .port_open      (port_open)
   );
 
   // ------------------------------------------------------------------------------
@@ -389,6 +396,14 @@
   // Register port
   // ------------------------------------------------------------------------------
 
+  // The handshake outputs are held low through the register reset
+  // (csf_clock_reset, port_open).
+  assign s_axi_awready = regs_awready & port_open;
+  assign s_axi_wready  = regs_wready  & port_open;
+  assign s_axi_bvalid  = regs_bvalid  & port_open;
+  assign s_axi_arready = regs_arready & port_open;
+  assign s_axi_rvalid  = regs_rvalid  & port_open;
+
   csf_regs #(
     .COLUMNS (COLUMNS)
   ) u_regs (
@@ -399,19 +414,19 @@
     .core_reset       (core_reset),
     .reg_edge         (reg_edge),
     .s_axi_awvalid    (s_axi_awvalid),
-    .s_axi_awready    (s_axi_awready),
+    .s_axi_awready    (regs_awready),
     .s_axi_awaddr     (s_axi_awaddr),
     .s_axi_wvalid     (s_axi_wvalid),
-    .s_axi_wready     (s_axi_wready),
+    .s_axi_wready     (regs_wready),
     .s_axi_wdata      (s_axi_wdata),
     .s_axi_wstrb      (s_axi_wstrb),
-    .s_axi_bvalid     (s_axi_bvalid),
+    .s_axi_bvalid     (regs_bvalid),
     .s_axi_bready     (s_axi_bready),
     .s_axi_bresp      (s_axi_bresp),
     .s_axi_arvalid    (s_axi_arvalid),
-    .s_axi_arready    (s_axi_arready),
+    .s_axi_arready    (regs_arready),
     .s_axi_araddr     (s_axi_araddr),
-    .s_axi_rvalid     (s_axi_rvalid),
+    .s_axi_rvalid     (regs_rvalid),
     .s_axi_rready     (s_axi_rready),
     .s_axi_rdata      (s_axi_rdata),
     .s_axi_rresp      (s_axi_rresp),
@@ -452,9 +467,23 @@
   // ------------------------------------------------------------------------------
 
   // Two full paths at one ratio run one schedule, so their outputs come in the
-  // same cycle.
-  assert property (@(posedge clk_core) disable iff (core_reset)
+  // same cycle. The check starts after the first core reset: before it, the
+  // paths' history, ratio and output registers hold their power-up values,
+  // which no schedule has set, while the core reset register may still hold
+  // its own power-up 0. The flag serves simulation alone and is not
+  // synthesized.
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
--- a/rtl/csf_clock_reset.sv
+++ b/rtl/csf_clock_reset.sv
@@ -29,7 +29,8 @@
   output logic       core_reset,
   output logic       reg_reset,
   output logic       reg_edge,
-  output logic       reg_clk_phase
+  output logic       reg_clk_phase,
+  output logic       port_open
 );
 
   // ------------------------------------------------------------------------------
@@ -184,4 +185,25 @@
     end
   end
 
+  // ------------------------------------------------------------------------------
+  // Register port outputs
+  // ------------------------------------------------------------------------------
+
+  // The port's handshake outputs pass only while this register is set. The
+  // register reset's synchronizer clears it asynchronously as rst_reg_n
+  // falls, and it is set again at the first register clock edge after the
+  // register reset has ended, the edge at which the port leaves its reset.
+  // The handshake outputs are thus low for the whole register reset, also
+  // when the register clock stops before the port has taken a clock edge in
+  // reset, as it can from an unknown start: the three-cycle history of the
+  // combined reset has no reset of its own and may read full at once. When
+  // the clear is released, D is 0, since reg_reset is still set.
+  always_ff @(posedge clk_reg or negedge reg_sync_n) begin
+    if (!reg_sync_n) begin
+      port_open <= 1'b0;
+    end else begin
+      port_open <= ~reg_reset;
+    end
+  end
+
 endmodule
