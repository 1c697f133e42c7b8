// ------------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after each reset
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 12;
  localparam int CHECK_CYCLES  = 256;

  logic        clk_core;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic [7:0]  scan_out;

  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [3:0]  out_set;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        reg_clk_phase;
  logic        gl_switch_req;
  logic        gl_gain_ack;

  // Every input but the clock and the resets is held low.
  csf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_i          (14'h0000),
    .in_q          (14'h0000),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_set       (out_set),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (13'h0000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (13'h0000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .reg_clk_phase (reg_clk_phase),
    .gl_switch_req (gl_switch_req),
    .gl_switch_ack (1'b0),
    .gl_gain_req   (1'b0),
    .gl_gain_ack   (gl_gain_ack),
    .sym_strobe    (1'b0)
  );

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  // ===========================================================================
  // Unknown outputs
  // ===========================================================================

  logic [8:0] controls;
  int         unknown_count;
  int         checked_cycles;

  assign controls = {out_valid, gl_switch_req, gl_gain_ack, s_axi_awready, s_axi_wready,
                     s_axi_bvalid, s_axi_arready, s_axi_rvalid, reg_clk_phase};

  task automatic check_window(string phase);
    int first_unknown;
    first_unknown = -1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      checked_cycles++;
      if ($isunknown(controls)) begin
        unknown_count++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("reset_x_tb: %s, cycle %0d after the settling: out_valid %b gl_switch_req %b gl_gain_ack %b awready %b wready %b bvalid %b arready %b rvalid %b reg_clk_phase %b",
                   phase, cycle, out_valid, gl_switch_req, gl_gain_ack, s_axi_awready, s_axi_wready,
                   s_axi_bvalid, s_axi_arready, s_axi_rvalid, reg_clk_phase);
        end
      end
    end
    $display("reset_x_tb: %s checked for %0d cycles", phase, CHECK_CYCLES);
  endtask

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  string view;

  initial begin
    unknown_count  = 0;
    checked_cycles = 0;
    if (!$value$plusargs("view=%s", view))
      view = "rtl";

    // Both resets from the unknown start
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    check_window("both resets");

    // Core reset alone
    #0.2;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    check_window("core reset");

    // Register reset alone
    #0.2;
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_reg_n = 1'b1;
    check_window("register reset");

    if (unknown_count == 0) begin
      $display("FIGURE reset_unknown_cycles_%s 0 limit 0 PASS (%0d cycles checked)", view, checked_cycles);
    end else begin
      $display("FIGURE reset_unknown_cycles_%s %0d limit 0 FAIL (%0d cycles checked)", view, unknown_count,
               checked_cycles);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
