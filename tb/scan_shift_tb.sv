// ------------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int    CHAINS       = 8;
  localparam real   SHIFT_PERIOD = 10.0;
  localparam int    ERROR_LIMIT  = 8;

  logic             clk_core;
  logic [7:0]       scan_in;
  logic [7:0]       scan_out;

  logic             out_valid;
  logic [15:0]      out_i;
  logic [15:0]      out_q;
  logic [3:0]       out_set;
  logic             s_axi_awready;
  logic             s_axi_wready;
  logic             s_axi_bvalid;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_arready;
  logic             s_axi_rvalid;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             reg_clk_phase;
  logic             gl_switch_req;
  logic             gl_gain_ack;

  // Shift mode: scan enable and test mode high, resets released
  csf dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .rst_reg_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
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
    forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // ===========================================================================
  // Chain lengths
  // ===========================================================================

  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Every stage holds the complement of its scan input, since the scan flop
  // has only QN. A bit leaves a chain of L flops inverted L times.
  logic [7:0] pattern [$];
  int         errors [CHAINS];
  int         checked [CHAINS];
  int         shifts;
  int         failed;
  logic       expected;

  initial begin
    scan_in = 8'h00;
    #1;
    shifts = 3 * longest + 16;

    // The scan inputs change and the outputs are sampled at the falling edge.
    @(negedge clk_core);
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = 8'($urandom(shift + 1));
      pattern.push_back(scan_in);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain] - 1) continue;
        expected = pattern[shift - length[chain] + 1][chain] ^ 1'(length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= ERROR_LIMIT)
            $display("scan_shift_tb: chain %0d, shift %0d: scan_out %b, expected %b",
                     chain, shift, scan_out[chain], expected);
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d of %0d flops, %0d bits checked, %0d wrong",
               chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 2 * length[chain])
        failed++;
    end
    $display("FIGURE scan_chains_failed %0d limit 0 %s (%0d chains, %0d shifts at %0.0f ns)",
             failed, failed ? "FAIL" : "PASS", CHAINS, shifts, SHIFT_PERIOD);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
