// ------------------------------------------------------------------------------
// port_reset_tb.sv
// Register port handshake outputs in reset, directed
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module port_reset_tb;

  import csf_tb_pkg::*;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        in_valid;
  logic [13:0] in_i;
  logic [13:0] in_q;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [3:0]  out_set;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [12:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [12:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        reg_clk_phase;
  logic        gl_switch_req;
  logic        gl_switch_ack;
  logic        gl_gain_req;
  logic        gl_gain_ack;
  logic        sym_strobe;

  csf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_set       (out_set),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .reg_clk_phase (reg_clk_phase),
    .gl_switch_req (gl_switch_req),
    .gl_switch_ack (gl_switch_ack),
    .gl_gain_req   (gl_gain_req),
    .gl_gain_ack   (gl_gain_ack),
    .sym_strobe    (sym_strobe)
  );

  // ===========================================================================
  // Clock and run state
  // ===========================================================================

  localparam int ERROR_LIMIT = 12;
  localparam int WAIT_LIMIT  = 60;

  int cycle;
  int error_count;
  int reg_clk_edges;

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Register clock edges, counted only to prove the start state below
  initial reg_clk_edges = 0;

  always @(posedge dut.clk_reg)
    reg_clk_edges++;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR cycle %0d (%0.2f ns): %s", cycle, $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors in port_reset_tb", error_count);
      $error("port_reset_tb failed");
      $finish;
    end
  endfunction

  // ===========================================================================
  // Start state
  // ===========================================================================

  // The register clock is to stop at the first core edge after both resets
  // fall, before the register port has taken an edge in reset. Both resets
  // already read as seen together, the three-cycle history is full, and the
  // register clock enable is low, so the clock gate passes no edge. The
  // port's four handshake registers start at 1. Every other register starts
  // unknown. The forces end before the reset ports fall, and the registers
  // then keep the values until their next clock edge.
  initial begin
    force dut.u_clock_reset.core_retime  = 1'b1;
    force dut.u_clock_reset.core_request = 1'b1;
    force dut.u_clock_reset.reg_retime   = 1'b1;
    force dut.u_clock_reset.reg_request  = 1'b1;
    force dut.u_clock_reset.both_history = 3'b111;
    force dut.u_clock_reset.reg_toggle   = 1'b0;
    force dut.u_regs.write_ready         = 1'b1;
    force dut.u_regs.read_ready          = 1'b1;
    force dut.u_regs.s_axi_bvalid        = 1'b1;
    force dut.u_regs.s_axi_rvalid        = 1'b1;
    #0.05;
    release dut.u_clock_reset.core_retime;
    release dut.u_clock_reset.core_request;
    release dut.u_clock_reset.reg_retime;
    release dut.u_clock_reset.reg_request;
    release dut.u_clock_reset.both_history;
    release dut.u_clock_reset.reg_toggle;
    release dut.u_regs.write_ready;
    release dut.u_regs.read_ready;
    release dut.u_regs.s_axi_bvalid;
    release dut.u_regs.s_axi_rvalid;
  end

  // ===========================================================================
  // Port sampling
  // ===========================================================================

  // Every check and driver works on the falling clock edge, the sampling
  // first, as in the top-level testbench.
  event tick;

  logic        seen_awready;
  logic        seen_wready;
  logic        seen_arready;
  logic        seen_bvalid;
  logic        seen_rvalid;
  logic [1:0]  seen_bresp;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;
  logic        seen_phase;
  logic        last_phase;
  bit          post_edge;
  int          edge_parity;

  // Handshake outputs held low from the fall of rst_reg_n to E1
  bit          port_closed;
  bit          port_reported;
  int          open_cycle;

  always @(negedge clk_core) begin
    seen_awready   = s_axi_awready;
    seen_wready    = s_axi_wready;
    seen_arready   = s_axi_arready;
    seen_bvalid    = s_axi_bvalid;
    seen_rvalid    = s_axi_rvalid;
    seen_bresp     = s_axi_bresp;
    seen_rresp     = s_axi_rresp;
    seen_rdata     = s_axi_rdata;
    seen_phase     = reg_clk_phase;

    post_edge = !$isunknown({seen_phase, last_phase}) && seen_phase != last_phase;
    if (post_edge)
      edge_parity = cycle % 2;
    last_phase = seen_phase;

    if (port_closed && open_cycle >= 0 && cycle >= open_cycle)
      port_closed = 1'b0;
    if (port_closed)
      check_closed("");

    -> tick;
  end

  function automatic string handshake_text();
    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
  endfunction

  function automatic void check_closed(string suffix);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0 && !port_reported) begin
      report_error($sformatf("handshake output not low in the register reset%s: %s", suffix, handshake_text()));
      port_reported = 1'b1;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The register reset falls right after a falling clock edge. The outputs
  // are cleared asynchronously, so they are judged again a quarter of a core
  // cycle later, before the next rising edge.
  task automatic assert_resets(bit core, bit register_port);
    if (core)
      rst_core_n = 1'b0;
    if (register_port) begin
      rst_reg_n     = 1'b0;
      port_closed   = 1'b1;
      port_reported = 1'b0;
      open_cycle    = -1;
      #0.25;
      check_closed(" a quarter cycle after the fall of rst_reg_n");
    end
  endtask

  task automatic release_resets(int parity, bit core, bit register_port, output int release_cycle);
    while (cycle % 2 != parity)
      @(tick);
    if (core)
      rst_core_n = 1'b1;
    if (register_port)
      rst_reg_n = 1'b1;
    release_cycle = cycle;
  endtask

  // ===========================================================================
  // AXI4-Lite accesses
  // ===========================================================================

  // A write and a read offered together from the release of a reset on. The
  // ready outputs must rise exactly figure core cycles after the release,
  // where the port leaves its reset (E1). Both accesses are taken at the next
  // register clock edge and answered one register clock cycle later.
  task automatic first_access(int release_cycle, int figure, bit port_reset, logic [31:0] value, string what);
    int rise;
    int waited;
    bit write_answered;
    bit read_answered;

    if (port_reset)
      open_cycle = release_cycle + figure;
    s_axi_awaddr  = ADDR_STROBE_TIMEOUT;
    s_axi_wdata   = value;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;

    rise = -1;
    while (rise < 0 && cycle - release_cycle < WAIT_LIMIT) begin
      @(tick);
      if (seen_awready === 1'b1 || seen_wready === 1'b1 || seen_arready === 1'b1)
        rise = cycle;
      if (seen_bvalid === 1'b1 || seen_rvalid === 1'b1)
        report_error($sformatf("%s: response before the access was taken: %s", what, handshake_text()));
    end
    if (rise < 0) begin
      report_error($sformatf("%s: no ready within %0d core cycles of the release", what, WAIT_LIMIT));
      idle_master();
      return;
    end
    $display("port_reset_tb: %s: first ready %0d core cycles after the release, expected %0d",
             what, rise - release_cycle, figure);
    if (rise - release_cycle != figure)
      report_error($sformatf("%s: first ready %0d core cycles after the release, expected %0d",
                             what, rise - release_cycle, figure));
    if ({seen_awready, seen_wready, seen_arready} !== 3'b111)
      report_error($sformatf("%s: write and read offered together, not all ready at once: %s", what, handshake_text()));

    // Taken at the next register clock edge
    wait_cycles(2);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;

    write_answered = 1'b0;
    read_answered  = 1'b0;
    waited         = 0;
    while (!(write_answered && read_answered) && waited < WAIT_LIMIT) begin
      @(tick);
      waited++;
      if (seen_awready === 1'b1 || seen_wready === 1'b1 || seen_arready === 1'b1)
        report_error($sformatf("%s: ready again with no access offered: %s", what, handshake_text()));
      if (seen_bvalid === 1'b1 && !write_answered) begin
        write_answered = 1'b1;
        if (seen_bresp !== 2'(RESP_OKAY))
          report_error($sformatf("%s: write answered with bresp %b", what, seen_bresp));
      end
      if (seen_rvalid === 1'b1 && !read_answered) begin
        read_answered = 1'b1;
        if (seen_rresp !== 2'(RESP_OKAY) || seen_rdata !== ID_VALUE)
          report_error($sformatf("%s: read answered with rresp %b rdata %h, expected ID %h",
                                 what, seen_rresp, seen_rdata, ID_VALUE));
      end
    end
    if (!write_answered || !read_answered)
      report_error($sformatf("%s: accesses taken but not answered within %0d core cycles (write %b, read %b)",
                             what, WAIT_LIMIT, write_answered, read_answered));
    wait_cycles(2);
    idle_master();
    wait_cycles(2);
    if (seen_bvalid !== 1'b0 || seen_rvalid !== 1'b0)
      report_error($sformatf("%s: response held after it was taken: %s", what, handshake_text()));

    read_check(ADDR_STROBE_TIMEOUT, value, what);
  endtask

  task automatic idle_master();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // One read launched after a register clock edge, with rready high
  task automatic read_check(logic [12:0] address, logic [31:0] expected, string what);
    int waited;

    while (!post_edge)
      @(tick);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    waited = 0;
    while (seen_arready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(tick);
      waited++;
    end
    wait_cycles(2);
    s_axi_arvalid = 1'b0;
    while (seen_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(tick);
      waited++;
    end
    if (seen_rvalid !== 1'b1 || seen_rdata !== expected || seen_rresp !== 2'(RESP_OKAY))
      report_error($sformatf("%s: read of %h returned rvalid %b %h rresp %b, expected %h",
                             what, address, seen_rvalid, seen_rdata, seen_rresp, expected));
    wait_cycles(2);
    s_axi_rready = 1'b0;
  endtask

  // A read and a write whose responses are held by rready and bready low,
  // so that both valid outputs are high when a reset falls
  task automatic hold_responses();
    while (!post_edge)
      @(tick);
    s_axi_awaddr  = ADDR_CLASS_MAP0;
    s_axi_wdata   = 32'h7654_3210;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    while (seen_arready !== 1'b1 && seen_awready !== 1'b1)
      @(tick);
    wait_cycles(2);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    wait_cycles(8);
    if (seen_bvalid !== 1'b1 || seen_rvalid !== 1'b1)
      report_error($sformatf("held responses not raised before the reset: %s", handshake_text()));
    while (!post_edge)
      @(tick);
  endtask

  // First ready after a reset alone, 6 core cycles where that edge is a
  // register clock edge, else one cycle later for the register reset and one
  // earlier for the core reset
  function automatic int figure_alone(int release_cycle, bit register_port);
    bit on_edge;
    on_edge = ((release_cycle + 6) % 2 == edge_parity);
    if (register_port)
      return on_edge ? 6 : 7;
    return on_edge ? 6 : 5;
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  initial begin
    int          release_cycle;
    int          figure;
    logic [31:0] value;
    string       reset_name;

    rst_core_n    = 1'b1;
    rst_reg_n     = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    in_valid      = 1'b0;
    in_i          = 14'h0;
    in_q          = 14'h0;
    s_axi_awaddr  = 13'h0;
    s_axi_wdata   = 32'h0;
    s_axi_wstrb   = 4'h0;
    s_axi_araddr  = 13'h0;
    idle_master();
    gl_switch_ack = 1'b0;
    gl_gain_req   = 1'b0;
    sym_strobe    = 1'b0;
    error_count   = 0;
    port_closed   = 1'b0;
    port_reported = 1'b0;
    open_cycle    = -1;
    edge_parity   = -1;
    last_phase    = 1'bx;

    // Power-up into the stopped register clock
    #0.1;
    assert_resets(1'b1, 1'b1);
    wait_cycles(20);
    if (reg_clk_edges != 0 || dut.u_regs.write_ready !== 1'b1 || dut.u_regs.read_ready !== 1'b1 ||
        dut.u_regs.s_axi_bvalid !== 1'b1 || dut.u_regs.s_axi_rvalid !== 1'b1)
      report_error($sformatf("start state not reached: %0d register clock edges, write_ready %b read_ready %b bvalid %b rvalid %b",
                             reg_clk_edges, dut.u_regs.write_ready, dut.u_regs.read_ready,
                             dut.u_regs.s_axi_bvalid, dut.u_regs.s_axi_rvalid));
    else
      $display("port_reset_tb: register clock stopped with no edge in reset, the port's handshake registers held at 1");
    release_resets(0, 1'b1, 1'b1, release_cycle);
    first_access(release_cycle, 10, 1'b1, 32'h0000_0ACE, "both resets from the stopped start");

    // Each reset alone on both phases of the running register clock, the
    // register reset with both responses held
    for (int k = 0; k < 4; k++) begin
      if (k < 2)
        hold_responses();
      wait_cycles(1);
      assert_resets(k >= 2, k < 2);
      wait_cycles(12);
      release_resets(k % 2, k >= 2, k < 2, release_cycle);
      figure = figure_alone(release_cycle, k < 2);
      value  = 32'h0000_1000 + 32'(k);
      if (k < 2)
        reset_name = "rst_reg_n";
      else
        reset_name = "rst_core_n";
      first_access(release_cycle, figure, k < 2, value,
                   $sformatf("%s alone released on parity %0d", reset_name, k % 2));
      wait_cycles(6);
    end

    // Both resets from a running register clock, with both responses held,
    // released on either phase
    for (int k = 0; k < 2; k++) begin
      hold_responses();
      wait_cycles(1);
      assert_resets(1'b1, 1'b1);
      wait_cycles(12);
      release_resets(k, 1'b1, 1'b1, release_cycle);
      first_access(release_cycle, 10, 1'b1, 32'h0000_2000 + 32'(k),
                   $sformatf("both resets released on parity %0d", k));
      wait_cycles(6);
    end

    if (error_count == 0) begin
      $display("port_reset_tb: ended at cycle %0d (%0.1f ns)", cycle, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in port_reset_tb", error_count);
      $error("port_reset_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    report_error("watchdog expired after 5000 ns");
    $display("BENCH FAIL %0d errors in port_reset_tb", error_count);
    $error("port_reset_tb failed");
    $finish;
  end

endmodule
