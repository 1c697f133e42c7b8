// ------------------------------------------------------------------------------
// xcheck.sv
// Four-state check of the coefficient read data
// ------------------------------------------------------------------------------

module csf_c3_xcheck #(
  parameter int COLUMNS = 3
) (
  input logic        clk_core,
  input logic        core_reset,
  input logic [31:0] path0_rdata,
  input logic [31:0] path1_rdata,
  input logic        path0_read_step,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [12:0] s_axi_awaddr,
  input logic        s_axi_rvalid,
  input logic [31:0] s_axi_rdata
);

  localparam int REPORT_LIMIT = 10;

  int checked_cycles;
  int unknown_count;
  bit armed;

  function automatic void report_unknown(string what, logic [31:0] value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $error("XCHECK unknown %s %h at %0.1f ns", what, value, $realtime);
  endfunction

  // ------------------------------------------------------------------------------
  // Unknown read data
  // ------------------------------------------------------------------------------

  // Each path's read word is cleared by the core reset, so the check starts at
  // the first one and then holds in every core cycle.
  always @(posedge clk_core) begin
    if (core_reset === 1'b1)
      armed <= 1'b1;
    if (armed) begin
      checked_cycles++;
      if ($isunknown(path0_rdata))
        report_unknown("coef_rdata of path 0", path0_rdata);
      if ($isunknown(path1_rdata))
        report_unknown("coef_rdata of path 1", path1_rdata);
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata))
        report_unknown("s_axi_rdata", s_axi_rdata);
    end
  end

  // ------------------------------------------------------------------------------
  // Column upset
  // ------------------------------------------------------------------------------

  // The register port never passes a column beyond the last to the core side,
  // so a field naming no column is reached here by force, as a scan load or
  // a proof's free start state can reach it. With +column_upset the field of
  // path 0 is held at 3 from the falling edge before the read data step of
  // the first coefficient read after a write beyond the last column, to the
  // falling edge after it.
  bit upset_wanted;
  bit upset_armed;
  bit upset_held;
  bit upset_done;

  initial
    upset_wanted = $test$plusargs("column_upset");

  always @(posedge clk_core)
    if (upset_wanted && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_awaddr[12] === 1'b1 &&
        32'(s_axi_awaddr[11:10]) >= COLUMNS)
      upset_armed <= 1'b1;

  always @(negedge clk_core)
    if (upset_held) begin
      release u_path0.coef_column;
      upset_held = 1'b0;
      upset_done = 1'b1;
    end else if (upset_armed && !upset_done && path0_read_step === 1'b1) begin
      force u_path0.coef_column = 2'd3;
      upset_held = 1'b1;
    end

  // ------------------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------------------

  final begin
    if (upset_wanted && !upset_done)
      $error("XCHECK FAIL the column upset was never applied");
    else if (checked_cycles == 0)
      $error("XCHECK FAIL no core cycle was checked");
    else if (unknown_count != 0)
      $error("XCHECK FAIL %0d unknown values in %0d core cycles", unknown_count, checked_cycles);
    else
      $display("XCHECK PASS %0d core cycles without an unknown read word%s", checked_cycles,
               upset_wanted ? ", column upset applied" : "");
  end

endmodule

// The read data step is the cycle in which the path takes a word into
// coef_rdata.
bind csf csf_c3_xcheck #(
  .COLUMNS (COLUMNS)
) u_xcheck (
  .clk_core        (clk_core),
  .core_reset      (core_reset),
  .path0_rdata     (u_path0.coef_rdata),
  .path1_rdata     (u_path1.coef_rdata),
  .path0_read_step (u_path0.access_wait[1] && !u_path0.coef_write),
  .s_axi_awvalid   (s_axi_awvalid),
  .s_axi_awready   (s_axi_awready),
  .s_axi_awaddr    (s_axi_awaddr),
  .s_axi_rvalid    (s_axi_rvalid),
  .s_axi_rdata     (s_axi_rdata)
);
