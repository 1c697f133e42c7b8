// ------------------------------------------------------------------------------
// csf_tb.sv
// Self-checking top-level testbench of the channel selection filter
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module csf_tb;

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
  // Sizes and limits
  // ===========================================================================

  localparam int INPUT_MAX     = 24576;
  localparam int OUTPUT_MAX    = 12288;
  localparam int WINDOW_MAX    = 256;
  localparam int RX_MAX        = 32768;
  localparam int PLAN_MAX      = 64;
  localparam int ALIGN_SPAN    = 4;
  localparam int ERROR_LIMIT   = 12;
  localparam int AXI_LIMIT     = 3000;

  // The strobe register and its edge detection (2 cycles) and the crossfade
  // pipeline (at most 7 cycles) lie between a strobe and the first output
  // that it selects, on top of one output period.
  localparam int START_SLACK   = 9;

  localparam int KIND_FIRST     = 0;
  localparam int KIND_CROSSFADE = 1;
  localparam int KIND_CUT       = 2;

  // ===========================================================================
  // Clock and run state
  // ===========================================================================

  string test_name;
  real   period_ns;
  int    cycle;
  int    watchdog_cycles;
  int    error_count;
  logic [31:0] random_state;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $error("test %s failed", test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("csf_tb: test %s ended at cycle %0d (%0.1f ns)", test_name, cycle, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [31:0] set_words [0:1023];
  logic [11:0] set_desc  [0:15];

  logic [27:0] input_mem [0:INPUT_MAX-1];
  int          input_len;

  logic [31:0] expect_y   [0:8][0:OUTPUT_MAX-1];
  int          expect_len [0:8];

  logic [63:0] det_energy [0:WINDOW_MAX-1];
  int          det_len;

  // A set top bit marks the end of the data read from a file
  logic [28:0] input_buffer  [0:INPUT_MAX-1];
  logic [32:0] output_buffer [0:OUTPUT_MAX-1];
  logic [64:0] det_buffer    [0:WINDOW_MAX-1];

  task automatic load_sets();
    $readmemh("tests/cases/sets.hex", set_words);
    $readmemh("tests/cases/desc.hex", set_desc);
  endtask

  task automatic load_case(string name, int last_set);
    for (int k = 0; k < INPUT_MAX; k++)
      input_buffer[k] = {1'b1, 28'h0};
    $readmemh({"tests/cases/", name, "_input.hex"}, input_buffer);
    input_len = 0;
    while (input_len < INPUT_MAX && input_buffer[input_len][28] === 1'b0) begin
      input_mem[input_len] = input_buffer[input_len][27:0];
      input_len++;
    end

    for (int set = 0; set <= 8; set++) begin
      expect_len[set] = 0;
      if (set > last_set)
        continue;
      for (int k = 0; k < OUTPUT_MAX; k++)
        output_buffer[k] = {1'b1, 32'h0};
      $readmemh($sformatf("tests/cases/%s_set%0d.hex", name, set), output_buffer);
      while (expect_len[set] < OUTPUT_MAX && output_buffer[expect_len[set]][32] === 1'b0) begin
        expect_y[set][expect_len[set]] = output_buffer[expect_len[set]][31:0];
        expect_len[set]++;
      end
    end

    for (int k = 0; k < WINDOW_MAX; k++)
      det_buffer[k] = {1'b1, 64'h0};
    $readmemh({"tests/cases/", name, "_det.hex"}, det_buffer);
    det_len = 0;
    while (det_len < WINDOW_MAX && det_buffer[det_len][64] === 1'b0) begin
      det_energy[det_len] = det_buffer[det_len][63:0];
      det_len++;
    end

    if (input_len == 0 || expect_len[0] == 0)
      report_error($sformatf("vectors of case %s not found under tests/cases", name));
  endtask

  // ===========================================================================
  // Port sampling and monitors
  // ===========================================================================

  // Every check and every driver works on the falling clock edge. The
  // sampling block runs first and then releases the drivers through these
  // events, so that no driver changes a port before it has been sampled.
  event tick;
  event reg_pre;
  event reg_post;

  logic        seen_out_valid;
  logic [15:0] seen_out_i;
  logic [15:0] seen_out_q;
  logic [3:0]  seen_out_set;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  logic        seen_phase;
  logic        seen_switch_req;
  logic        seen_gain_ack;

  // Reset tracking
  bit          armed;
  int          core_low_cycles;
  int          core_high_cycles;
  int          reg_low_cycles;
  int          reg_high_cycles;
  int          both_low_last;
  int          reg_edges_in_reset;
  int          reg_reset_rise_cycle;

  // Register clock phase
  logic        last_phase;
  bit          last_post;
  bit          post_edge;
  bit          pre_edge;
  int          reg_edge_parity;
  int          both_low_cycles;
  int          stop_first_cycle;
  int          stop_last_edge;
  int          stop_checks [5:6];

  // Register port
  int          write_pending;
  int          read_pending;
  bit          hold_b;
  bit          hold_r;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  logic [37:0] last_slave_outputs;
  int          aw_accept_cycle;
  int          ar_accept_cycle;
  int          b_accept_cycle;
  bit          data_withdrawn;

  // Output port
  logic [35:0] held_output;
  logic [31:0] rx_data  [0:RX_MAX-1];
  logic [3:0]  rx_set   [0:RX_MAX-1];
  int          rx_cycle [0:RX_MAX-1];
  int          rx_count;

  // Gain loop
  logic        last_switch_req;
  int          request_rise_count;
  int          request_fall_count;
  int          request_fall_cycle;

  function automatic bit core_reset_sure();
    return core_low_cycles >= 6;
  endfunction

  function automatic bit core_settled();
    return core_high_cycles >= 10;
  endfunction

  function automatic bit reg_clock_running();
    return cycle - both_low_last > 16;
  endfunction

  always @(negedge clk_core) begin
    seen_out_valid  = out_valid;
    seen_out_i      = out_i;
    seen_out_q      = out_q;
    seen_out_set    = out_set;
    seen_awready    = s_axi_awready;
    seen_wready     = s_axi_wready;
    seen_bvalid     = s_axi_bvalid;
    seen_bresp      = s_axi_bresp;
    seen_arready    = s_axi_arready;
    seen_rvalid     = s_axi_rvalid;
    seen_rdata      = s_axi_rdata;
    seen_rresp      = s_axi_rresp;
    seen_phase      = reg_clk_phase;
    seen_switch_req = gl_switch_req;
    seen_gain_ack   = gl_gain_ack;

    track_resets();
    track_phase();
    if (armed) begin
      check_known();
      check_register_port();
      check_output_port();
      check_gain_loop();
    end
    last_switch_req = seen_switch_req;

    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish_run();
    end

    -> tick;
    if (post_edge)
      -> reg_post;
    if (pre_edge)
      -> reg_pre;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic track_resets();
    if (rst_core_n === 1'b1) begin
      core_low_cycles = 0;
      core_high_cycles++;
    end else begin
      core_low_cycles++;
      core_high_cycles = 0;
    end

    if (rst_reg_n === 1'b1) begin
      if (reg_low_cycles > 0)
        reg_reset_rise_cycle = cycle;
      reg_low_cycles = 0;
      reg_high_cycles++;
    end else begin
      reg_low_cycles++;
      reg_high_cycles = 0;
    end

    // The later reset port fell at the last falling edge, so the rising edge
    // that began this cycle is the first one after both are asserted.
    if (rst_core_n !== 1'b1 && rst_reg_n !== 1'b1) begin
      if (both_low_cycles == 0 && armed && reg_clock_running() && reg_edge_parity >= 0) begin
        stop_first_cycle = cycle;
        stop_last_edge   = ((cycle + 5) % 2 == reg_edge_parity) ? cycle + 5 : cycle + 4;
      end
      both_low_cycles++;
      both_low_last = cycle;
    end else begin
      if (cycle > stop_last_edge || (both_low_cycles > 0 && both_low_cycles < 4))
        stop_last_edge = -1;
      both_low_cycles = 0;
    end
    if (core_low_cycles >= 8 && reg_low_cycles >= 8)
      armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register clock phase
  // ---------------------------------------------------------------------------

  task automatic track_phase();
    bit toggled;
    toggled   = !$isunknown(seen_phase) && !$isunknown(last_phase) && (seen_phase != last_phase);
    post_edge = toggled;
    pre_edge  = !toggled && last_post;

    if (armed && reg_clock_running() && toggled == last_post)
      report_error($sformatf("reg_clk_phase is %b and was %b one cycle before, it must toggle every second cycle",
                             seen_phase, last_phase));
    if (armed && core_low_cycles >= 8 && reg_low_cycles >= 8 && toggled)
      report_error("reg_clk_phase toggles while both resets are asserted");

    // Last register clock edge after both resets
    if (stop_last_edge >= 0 && cycle == stop_last_edge) begin
      if (toggled)
        stop_checks[cycle - stop_first_cycle + 1]++;
      else
        report_error($sformatf("no register clock edge at core edge %0d after both resets were asserted",
                               cycle - stop_first_cycle + 1));
    end
    if (stop_last_edge >= 0 && cycle > stop_last_edge && toggled)
      report_error($sformatf("register clock edge at core edge %0d after both resets were asserted, the last must be edge %0d",
                             cycle - stop_first_cycle + 1, stop_last_edge - stop_first_cycle + 1));

    if (toggled) begin
      reg_edge_parity = cycle % 2;
      if (rst_reg_n !== 1'b1)
        reg_edges_in_reset++;
    end
    if (rst_reg_n === 1'b1)
      reg_edges_in_reset = 0;

    last_post  = toggled;
    last_phase = seen_phase;
  endtask

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  task automatic check_known();
    if ((core_settled() || core_reset_sure()) &&
        $isunknown({seen_out_valid, seen_switch_req, seen_gain_ack}))
      report_error($sformatf("unknown core control output: out_valid %b gl_switch_req %b gl_gain_ack %b",
                             seen_out_valid, seen_switch_req, seen_gain_ack));
    if (reg_clock_running() && (reg_high_cycles >= 10 || reg_edges_in_reset >= 2) &&
        $isunknown({seen_phase, seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid}))
      report_error($sformatf("unknown register port output: reg_clk_phase %b awready %b wready %b bvalid %b arready %b rvalid %b",
                             seen_phase, seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid));
  endtask

  // ---------------------------------------------------------------------------
  // Register port rules
  // ---------------------------------------------------------------------------

  task automatic check_register_port();
    logic [37:0] slave_outputs;
    bit          aw_hs;
    bit          w_hs;
    bit          b_hs;
    bit          ar_hs;
    bit          r_hs;

    // The slave launches from the register clock only
    slave_outputs = {seen_bvalid, seen_bresp, seen_rvalid, seen_rresp, seen_rdata};
    if (reg_clock_running() && reg_high_cycles >= 10 && !post_edge && slave_outputs !== last_slave_outputs)
      report_error($sformatf("register port output changed on a core edge that reg_clk_phase does not mark (bvalid %b rvalid %b)",
                             seen_bvalid, seen_rvalid));
    last_slave_outputs = slave_outputs;

    // Quiet during the register reset, and accepting nothing during the core reset
    if (reg_low_cycles >= 6 && reg_edges_in_reset >= 2) begin
      if (seen_awready === 1'b1 || seen_wready === 1'b1 || seen_arready === 1'b1 ||
          seen_bvalid === 1'b1 || seen_rvalid === 1'b1)
        report_error("AXI ready or valid high during the register reset");
      write_pending = 0;
      read_pending  = 0;
    end
    if (core_reset_sure() && reg_clock_running() && reg_high_cycles >= 10 &&
        (seen_awready === 1'b1 || seen_wready === 1'b1 || seen_arready === 1'b1))
      report_error("AXI port ready to accept an access during the core reset");

    if (!pre_edge)
      return;

    aw_hs = s_axi_awvalid && seen_awready === 1'b1;
    w_hs  = s_axi_wvalid && seen_wready === 1'b1;
    b_hs  = s_axi_bready && seen_bvalid === 1'b1;
    ar_hs = s_axi_arvalid && seen_arready === 1'b1;
    r_hs  = s_axi_rready && seen_rvalid === 1'b1;

    // A write whose data valid the master withdrew is no transfer
    if (data_withdrawn && !w_hs)
      aw_hs = 1'b0;
    if (aw_hs != w_hs)
      report_error("write address and write data accepted in different cycles");
    if (seen_bvalid === 1'b1 && write_pending == 0)
      report_error("write response without an accepted write");
    if (seen_rvalid === 1'b1 && read_pending == 0)
      report_error("read response without an accepted read");
    if (rst_reg_n === 1'b1 && hold_b && !(seen_bvalid === 1'b1 && seen_bresp === held_bresp))
      report_error("write response withdrawn or changed before bready");
    if (rst_reg_n === 1'b1 && hold_r &&
        !(seen_rvalid === 1'b1 && seen_rresp === held_rresp && seen_rdata === held_rdata))
      report_error("read response withdrawn or changed before rready");

    hold_b     = seen_bvalid === 1'b1 && !s_axi_bready;
    hold_r     = seen_rvalid === 1'b1 && !s_axi_rready;
    held_bresp = seen_bresp;
    held_rresp = seen_rresp;
    held_rdata = seen_rdata;

    write_pending = write_pending + int'(aw_hs) - int'(b_hs);
    read_pending  = read_pending + int'(ar_hs) - int'(r_hs);
    if (write_pending > 1)
      report_error("a second write accepted before the first was answered");
    if (read_pending > 1)
      report_error("a second read accepted before the first was answered");
    if (write_pending < 0)
      write_pending = 0;
    if (read_pending < 0)
      read_pending = 0;

    if (aw_hs)
      aw_accept_cycle = cycle;
    if (ar_hs)
      ar_accept_cycle = cycle;
    if (b_hs)
      b_accept_cycle = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Output port rules
  // ---------------------------------------------------------------------------

  task automatic check_output_port();
    logic [35:0] present;
    present = {seen_out_i, seen_out_q, seen_out_set};

    if (core_reset_sure()) begin
      if (seen_out_valid !== 1'b0)
        report_error("out_valid not low during the core reset");
      if (present !== 36'h0)
        report_error($sformatf("output %h not 0 during the core reset", present));
      held_output = 36'h0;
      return;
    end

    if (seen_out_valid === 1'b1) begin
      if (rx_count < RX_MAX) begin
        rx_data[rx_count]  = {seen_out_i, seen_out_q};
        rx_set[rx_count]   = seen_out_set;
        rx_cycle[rx_count] = cycle;
        rx_count++;
      end
      held_output = present;
    end else if (core_low_cycles > 0) begin
      held_output = present;
    end else if (present !== held_output) begin
      report_error($sformatf("output changed from %h to %h while out_valid was low", held_output, present));
      held_output = present;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Gain-loop rules
  // ---------------------------------------------------------------------------

  // The drivers have not run yet in this cycle, so gl_gain_req and
  // gl_switch_ack still hold the values taken at the last rising edge.
  task automatic check_gain_loop();
    if (core_reset_sure()) begin
      if (seen_gain_ack !== 1'b0)
        report_error("gl_gain_ack not low during the core reset");
      if (seen_switch_req !== 1'b0)
        report_error("gl_switch_req not low during the core reset");
      return;
    end
    if (!core_settled())
      return;

    if (seen_gain_ack !== gl_gain_req)
      report_error($sformatf("gl_gain_ack is %b one cycle after gl_gain_req was %b", seen_gain_ack, gl_gain_req));

    if (seen_switch_req === 1'b1 && last_switch_req === 1'b0) begin
      if (gl_switch_ack !== 1'b0)
        report_error("gl_switch_req rose while gl_switch_ack was still high");
      request_rise_count++;
    end
    if (seen_switch_req === 1'b0 && last_switch_req === 1'b1) begin
      if (gl_switch_ack !== 1'b1)
        report_error("gl_switch_req fell before gl_switch_ack was raised");
      request_fall_count++;
      request_fall_cycle = cycle;
    end
  endtask

  // ===========================================================================
  // Core-side drivers
  // ===========================================================================

  bit   input_enable;
  int   input_spacing;
  int   input_wait;
  int   input_ptr;
  int   input_cycle [0:INPUT_MAX-1];

  int   strobe_until;
  int   strobe_cycle;
  bit   gain_random;
  int   gain_until;
  int   core_reset_at;

  initial begin
    forever begin
      @(tick);

      // Samples
      if (input_enable && input_ptr < input_len && input_wait == 0) begin
        in_valid               = 1'b1;
        in_i                   = input_mem[input_ptr][27:14];
        in_q                   = input_mem[input_ptr][13:0];
        input_cycle[input_ptr] = cycle;
        input_ptr++;
        input_wait             = input_spacing - 1;
      end else begin
        in_valid = 1'b0;
        in_i     = 14'(random_range(0, 16383));
        in_q     = 14'(random_range(0, 16383));
        if (input_wait > 0)
          input_wait--;
      end

      // Strobe width
      if (sym_strobe === 1'b1 && cycle > strobe_until)
        sym_strobe = 1'b0;

      // Gain steps at random
      if (gain_random && cycle >= gain_until) begin
        gl_gain_req = !gl_gain_req;
        gain_until  = cycle + random_range(1, 40);
      end

      // Delayed core reset
      if (cycle == core_reset_at)
        rst_core_n = 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic strobe_pulse(int width);
    if (sym_strobe === 1'b1)
      report_error("testbench strobes overlap, so the second has no rising edge");
    sym_strobe   = 1'b1;
    strobe_until = cycle + width - 1;
    strobe_cycle = cycle;
  endtask

  task automatic wait_inputs(int count);
    if (count > input_len)
      report_error($sformatf("the run needs %0d input samples and the case holds %0d", count, input_len));
    while (input_ptr < count && input_ptr < input_len)
      @(tick);
  endtask

  task automatic wait_outputs(int count, int limit);
    int target;
    int start;
    target = rx_count + count;
    start  = cycle;
    while (rx_count < target && cycle - start < limit)
      @(tick);
    if (rx_count < target)
      report_error($sformatf("%0d outputs expected within %0d cycles, %0d came", count, limit, count - (target - rx_count)));
  endtask

  task automatic wait_request(logic level, int limit, output bit seen);
    int start;
    start = cycle;
    while (seen_switch_req !== level && cycle - start < limit)
      @(tick);
    seen = (seen_switch_req === level);
    if (!seen)
      report_error($sformatf("gl_switch_req not %b within %0d cycles (active set %0d)", level, limit, active_set));
  endtask

  // ===========================================================================
  // AXI4-Lite master on the register clock
  // ===========================================================================

  // The master samples the slave on the falling core edge before a register
  // clock edge and launches on the falling edge after it, so its clock is the
  // one that reg_clk_phase marks.
  int          write_data_lag;
  int          write_ready_delay;
  int          read_ready_delay;
  bit          write_busy;
  bit          read_busy;
  int          reset_after_accept;

  // Transfers handed to the channel processes
  bit          write_go;
  logic [12:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  int          write_result;
  bit          read_go;
  logic [12:0] read_address;
  logic [31:0] read_data;
  int          read_result;

  task automatic write_transfer();
    int address_wait;
    int data_wait;
    int waited;
    int ready_count;
    bit address_done;
    bit data_done;

    @(reg_post);

    address_wait  = (write_data_lag < 0) ? -write_data_lag : 0;
    data_wait     = (write_data_lag > 0) ? write_data_lag : 0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;
    ready_count   = 0;
    write_result  = RESP_LOST;
    s_axi_awaddr  = write_address;
    s_axi_wdata   = write_data;
    s_axi_wstrb   = write_strobes;
    s_axi_awvalid = (address_wait == 0);
    s_axi_wvalid  = (data_wait == 0);
    s_axi_bready  = (write_ready_delay == 0);

    // Address and data
    while (!(address_done && data_done)) begin
      @(reg_pre);
      if (rst_reg_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        write_result  = RESP_DROPPED;
        return;
      end
      if (s_axi_awvalid && seen_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && seen_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && reset_after_accept >= 0) begin
        if (reset_after_accept == 0)
          rst_core_n = 1'b0;
        else
          core_reset_at = cycle + reset_after_accept;
        reset_after_accept = -1;
      end

      @(reg_post);
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      s_axi_awvalid = !address_done && address_wait == 0;
      s_axi_wvalid  = !data_done && data_wait == 0;
      waited++;
      if (waited > AXI_LIMIT) begin
        report_error($sformatf("write to %h not accepted", write_address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end

    // Response
    waited = 0;
    forever begin
      @(reg_pre);
      if (rst_reg_n !== 1'b1) begin
        write_result = RESP_DROPPED;
        break;
      end
      if (s_axi_bready && seen_bvalid === 1'b1) begin
        write_result = int'(seen_bresp);
        break;
      end
      if (seen_bvalid === 1'b1)
        ready_count++;
      @(reg_post);
      if (!s_axi_bready && ready_count >= write_ready_delay)
        s_axi_bready = 1'b1;
      waited++;
      if (waited > AXI_LIMIT) begin
        report_error($sformatf("write to %h accepted but never answered", write_address));
        break;
      end
    end
  endtask

  task automatic read_transfer();
    int waited;
    int ready_count;
    bit address_done;

    @(reg_post);

    address_done  = 1'b0;
    waited        = 0;
    ready_count   = 0;
    read_result   = RESP_LOST;
    read_data     = 32'h0;
    s_axi_araddr  = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = (read_ready_delay == 0);

    // Address
    while (!address_done) begin
      @(reg_pre);
      if (rst_reg_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        read_result   = RESP_DROPPED;
        return;
      end
      if (seen_arready === 1'b1)
        address_done = 1'b1;
      @(reg_post);
      if (address_done)
        s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_LIMIT) begin
        report_error($sformatf("read of %h not accepted", read_address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    // Data
    waited = 0;
    forever begin
      @(reg_pre);
      if (rst_reg_n !== 1'b1) begin
        read_result = RESP_DROPPED;
        break;
      end
      if (s_axi_rready && seen_rvalid === 1'b1) begin
        read_result = int'(seen_rresp);
        read_data   = seen_rdata;
        break;
      end
      if (seen_rvalid === 1'b1)
        ready_count++;
      @(reg_post);
      if (!s_axi_rready && ready_count >= read_ready_delay)
        s_axi_rready = 1'b1;
      waited++;
      if (waited > AXI_LIMIT) begin
        report_error($sformatf("read of %h accepted but never answered", read_address));
        break;
      end
    end
  endtask

  // Each channel is driven by one process, and the tasks below only hand
  // their transfer to it. This keeps every transfer in one place of the
  // simulator's code instead of one copy for each call.
  initial begin
    forever begin
      wait (write_go);
      write_transfer();
      write_go = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_go);
      read_transfer();
      read_go = 1'b0;
    end
  end

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output int response);
    while (write_busy)
      wait (!write_busy);
    write_busy    = 1'b1;
    write_address = address;
    write_data    = data;
    write_strobes = strobes;
    write_go      = 1'b1;
    wait (!write_go);
    response   = write_result;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output int response);
    while (read_busy)
      wait (!read_busy);
    read_busy    = 1'b1;
    read_address = address;
    read_go      = 1'b1;
    wait (!read_go);
    data      = read_data;
    response  = read_result;
    read_busy = 1'b0;
  endtask

  // Writes kept back to back, with the next address and data launched in the
  // register cycle after the previous pair was accepted
  task automatic axi_write_stream(input logic [12:0] address [], input logic [31:0] data [],
                                  output int response []);
    int issued;
    int answered;
    int waited;
    bit accepted;

    response = new[address.size()];
    while (write_busy)
      wait (!write_busy);
    write_busy = 1'b1;
    @(reg_post);

    issued        = 0;
    answered      = 0;
    waited        = 0;
    s_axi_bready  = 1'b1;
    s_axi_awaddr  = address[0];
    s_axi_wdata   = data[0];
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;

    while (answered < address.size()) begin
      @(reg_pre);
      accepted = s_axi_awvalid && seen_awready === 1'b1 && seen_wready === 1'b1;
      if (seen_bvalid === 1'b1) begin
        response[answered] = int'(seen_bresp);
        answered++;
      end
      @(reg_post);
      if (accepted) begin
        issued++;
        if (issued < address.size()) begin
          s_axi_awaddr = address[issued];
          s_axi_wdata  = data[issued];
        end else begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
        end
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        report_error("write stream stalled");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        break;
      end
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read_stream(input logic [12:0] address [], output logic [31:0] data [],
                                 output int response []);
    int issued;
    int answered;
    int waited;
    bit accepted;

    data     = new[address.size()];
    response = new[address.size()];
    while (read_busy)
      wait (!read_busy);
    read_busy = 1'b1;
    @(reg_post);

    issued        = 0;
    answered      = 0;
    waited        = 0;
    s_axi_rready  = 1'b1;
    s_axi_araddr  = address[0];
    s_axi_arvalid = 1'b1;

    while (answered < address.size()) begin
      @(reg_pre);
      accepted = s_axi_arvalid && seen_arready === 1'b1;
      if (seen_rvalid === 1'b1) begin
        data[answered]     = seen_rdata;
        response[answered] = int'(seen_rresp);
        answered++;
      end
      @(reg_post);
      if (accepted) begin
        issued++;
        if (issued < address.size())
          s_axi_araddr = address[issued];
        else
          s_axi_arvalid = 1'b0;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        report_error("read stream stalled");
        s_axi_arvalid = 1'b0;
        break;
      end
    end
    read_busy = 1'b0;
  endtask

  // ===========================================================================
  // Register access helpers
  // ===========================================================================

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY:    return "OKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_DROPPED: return "no response (reset)";
      RESP_LOST:    return "no response";
      default:      return $sformatf("%0d", response);
    endcase
  endfunction

  // Register operations with their checks, run by one process
  localparam int OP_WRITE = 0;
  localparam int OP_READ  = 1;

  bit          op_busy;
  bit          op_go;
  int          op_kind;
  logic [12:0] op_address;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [3:0]  op_strobes;
  int          op_expected;
  string       op_what;
  logic [31:0] op_result;

  initial begin
    int response;
    forever begin
      wait (op_go);
      if (op_kind == OP_WRITE) begin
        axi_write(op_address, op_data, op_strobes, response);
        if (response != op_expected)
          report_error($sformatf("write of %h to %h (strobes %b): %s, expected %s", op_data, op_address,
                                 op_strobes, response_name(response), response_name(op_expected)));
      end else begin
        axi_read(op_address, op_result, response);
        if (response != op_expected)
          report_error($sformatf("%s: read of %h: %s, expected %s", op_what, op_address,
                                 response_name(response), response_name(op_expected)));
        else if ((op_result & op_mask) !== (op_data & op_mask))
          report_error($sformatf("%s: read %h from %h, expected %h (mask %h)", op_what, op_result,
                                 op_address, op_data, op_mask));
      end
      op_go = 1'b0;
    end
  end

  task automatic register_operation(int kind, logic [12:0] address, logic [31:0] data, logic [31:0] mask,
                                    logic [3:0] strobes, int expected, string what);
    while (op_busy)
      wait (!op_busy);
    op_busy     = 1'b1;
    op_kind     = kind;
    op_address  = address;
    op_data     = data;
    op_mask     = mask;
    op_strobes  = strobes;
    op_expected = expected;
    op_what     = what;
    op_go       = 1'b1;
    wait (!op_go);
    op_busy = 1'b0;
  endtask

  task automatic write_expect(logic [12:0] address, logic [31:0] data, logic [3:0] strobes, int expected);
    register_operation(OP_WRITE, address, data, 32'h0, strobes, expected, "");
  endtask

  task automatic reg_write(logic [12:0] address, logic [31:0] data);
    register_operation(OP_WRITE, address, data, 32'h0, 4'hF, RESP_OKAY, "");
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data);
    register_operation(OP_READ, address, 32'h0, 32'h0, 4'hF, RESP_OKAY, "register read");
    data = op_result;
  endtask

  task automatic read_expect(logic [12:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    register_operation(OP_READ, address, expected, mask, 4'hF, RESP_OKAY, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // ===========================================================================
  // Switch plan and output checker
  // ===========================================================================

  int plan_kind          [0:PLAN_MAX-1];
  int plan_from          [0:PLAN_MAX-1];
  int plan_to            [0:PLAN_MAX-1];
  int plan_shift         [0:PLAN_MAX-1];
  int plan_strobe        [0:PLAN_MAX-1];
  int plan_request_fall  [0:PLAN_MAX-1];
  int plan_count;
  int epoch_rx_first;
  int epoch_plan_first;
  int latency_of_ratio [0:8];

  int active_set;
  logic [31:0] ctrl_value;

  function automatic int plan_add(int kind, int from_set, int to_set, int shift, int strobe);
    plan_kind[plan_count]         = kind;
    plan_from[plan_count]         = from_set;
    plan_to[plan_count]           = to_set;
    plan_shift[plan_count]        = shift;
    plan_strobe[plan_count]       = strobe;
    plan_request_fall[plan_count] = -1;
    plan_count++;
    return plan_count - 1;
  endfunction

  function automatic int set_ratio(int set);
    return ratio_of(set_desc[set]);
  endfunction

  function automatic bit expected_exists(int set, int m);
    return set >= 0 && set <= 8 && m >= 0 && m < expect_len[set];
  endfunction

  function automatic string output_text(int index);
    return $sformatf("%08h set %0d at cycle %0d", rx_data[index], rx_set[index], rx_cycle[index]);
  endfunction

  function automatic bit check_spacing(int index);
    if (index > epoch_rx_first && rx_cycle[index] - rx_cycle[index - 1] < 8) begin
      report_error($sformatf("outputs at cycles %0d and %0d, less than 8 cycles apart",
                             rx_cycle[index - 1], rx_cycle[index]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // The delay from the input sample that completes y[m] to the output port
  // is fixed for each ratio, so a change means a lost or repeated sample.
  function automatic bit check_latency(int index, int ratio, int m);
    int trigger;
    int latency;
    trigger = (2 * m + 2) * ratio - 1;
    if (trigger < 0 || trigger >= input_ptr) begin
      report_error($sformatf("output y[%0d] at cycle %0d comes before its input sample %0d was sent",
                             m, rx_cycle[index], trigger));
      return 1'b0;
    end
    latency = rx_cycle[index] - input_cycle[trigger];
    if (latency_of_ratio[ratio] < 0) begin
      latency_of_ratio[ratio] = latency;
      $display("csf_tb: latency at ratio %0d is %0d cycles from the last input sample to the output", ratio, latency);
    end else if (latency != latency_of_ratio[ratio]) begin
      report_error($sformatf("latency at ratio %0d is %0d cycles at output y[%0d], it was %0d",
                             ratio, latency, m, latency_of_ratio[ratio]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit check_pure(int index, int set, int m, bit spacing_free);
    if (!expected_exists(set, m)) begin
      report_error($sformatf("output %s lies beyond the %0d outputs of set %0d", output_text(index), expect_len[set], set));
      return 1'b0;
    end
    if (rx_data[index] !== expect_y[set][m] || rx_set[index] !== 4'(set)) begin
      report_error($sformatf("output %s, expected y%0d[%0d] = %08h set %0d",
                             output_text(index), set, m, expect_y[set][m], set));
      return 1'b0;
    end
    if (!spacing_free && !check_spacing(index))
      return 1'b0;
    return check_latency(index, set_ratio(set), m);
  endfunction

  // Find the unique index m at which the received outputs follow set's
  // outputs. A periodic input repeats its outputs, and then the latency
  // already measured at that ratio picks the match.
  function automatic int align_outputs(int index, int set);
    int span;
    int count;
    int found;
    int timed;
    int timed_count;
    int ratio;
    int trigger;
    bit same;
    span = ALIGN_SPAN;
    if (index + span > rx_count)
      span = rx_count - index;
    if (span < 2) begin
      report_error($sformatf("too few outputs of set %0d to align", set));
      return -1;
    end
    ratio       = set_ratio(set);
    count       = 0;
    found       = -1;
    timed       = -1;
    timed_count = 0;
    for (int m = 0; m + span <= expect_len[set]; m++) begin
      same = 1'b1;
      for (int k = 0; k < span && same; k++)
        if (rx_data[index + k] !== expect_y[set][m + k] || rx_set[index + k] !== 4'(set))
          same = 1'b0;
      if (same) begin
        count++;
        found   = m;
        trigger = (2 * m + 2) * ratio - 1;
        if (latency_of_ratio[ratio] >= 0 && trigger < input_ptr &&
            rx_cycle[index] - input_cycle[trigger] == latency_of_ratio[ratio]) begin
          timed_count++;
          timed = m;
        end
      end
    end
    if (count == 0) begin
      report_error($sformatf("outputs %08h %08h %08h %08h from %s on match no run of %0d outputs of set %0d",
                             rx_data[index], rx_data[index + 1], rx_data[index + 2], rx_data[index + 3],
                             output_text(index), span, set));
      return -1;
    end
    if (count > 1 && timed_count == 1)
      return timed;
    if (count > 1) begin
      report_error($sformatf("outputs from %s on match set %0d at %0d places", output_text(index), set, count));
      return -1;
    end
    return found;
  endfunction

  function automatic bit start_in_window(int index, int strobe, int ratio, string what);
    int delay;
    delay = rx_cycle[index] - strobe;
    if (delay <= 0 || delay > cycles_per_output(ratio) + START_SLACK) begin
      report_error($sformatf("%s: first output %0d cycles after the strobe at cycle %0d, expected 1 to %0d",
                             what, delay, strobe, cycles_per_output(ratio) + START_SLACK));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit request_fall_near(int entry, int index, int ratio);
    int fall;
    fall = plan_request_fall[entry];
    if (fall >= 0 && (fall < rx_cycle[index] - cycles_per_output(ratio) - START_SLACK ||
                      fall > rx_cycle[index] + cycles_per_output(ratio) + START_SLACK)) begin
      report_error($sformatf("gl_switch_req fell at cycle %0d, the switch ended with the output at cycle %0d",
                             fall, rx_cycle[index]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Number of outputs that follow a crossfade starting after lead outputs,
  // the whole ramp and two outputs of the incoming set being needed to fit
  function automatic int ramp_match(int index, int m, int set_a, int set_b, int shift, int lead, bit report);
    int          length;
    int          position;
    int          step;
    int          tag;
    logic [31:0] expected;
    length = ramp_length(shift);
    for (int q = 0; q < lead + length + 2; q++) begin
      position = index + q;
      if (position >= rx_count) begin
        if (report)
          report_error($sformatf("crossfade from set %0d to %0d incomplete", set_a, set_b));
        return q;
      end
      if (!expected_exists(set_a, m + q) || !expected_exists(set_b, m + q)) begin
        if (report)
          report_error($sformatf("crossfade from set %0d to %0d runs beyond the vectors", set_a, set_b));
        return q;
      end
      if (q < lead) begin
        expected = expect_y[set_a][m + q];
        tag      = set_a;
      end else if (q < lead + length) begin
        step     = q - lead;
        expected = crossfade_word(expect_y[set_a][m + q], expect_y[set_b][m + q], shift, step);
        tag      = (ramp_weight(shift, step) < 128) ? set_a : set_b;
      end else begin
        expected = expect_y[set_b][m + q];
        tag      = set_b;
      end
      if (rx_data[position] !== expected || rx_set[position] !== 4'(tag)) begin
        if (report)
          report_error($sformatf("crossfade %0d to %0d at step %0d: output %s, expected %08h set %0d (a %08h, b %08h)",
                                 set_a, set_b, q - lead, output_text(position), expected, tag,
                                 expect_y[set_a][m + q], expect_y[set_b][m + q]));
        return q;
      end
    end
    return lead + length + 2;
  endfunction

  task automatic check_crossfade(int entry, inout int index, inout int m, output bit ok);
    int  set_a;
    int  set_b;
    int  shift;
    int  length;
    int  lead;
    int  ratio;
    int  match_now;
    int  match_later;
    bit  fits_now;
    bit  fits_later;
    set_a  = plan_from[entry];
    set_b  = plan_to[entry];
    shift  = plan_shift[entry];
    length = ramp_length(shift);
    ratio  = set_ratio(set_a);
    ok     = 1'b0;

    // One output of the active path may already have been on its way
    match_now   = ramp_match(index, m, set_a, set_b, shift, 0, 1'b0);
    match_later = ramp_match(index, m, set_a, set_b, shift, 1, 1'b0);
    fits_now    = match_now == length + 2;
    fits_later  = match_later == length + 3;
    if (!fits_now && !fits_later) begin
      void'(ramp_match(index, m, set_a, set_b, shift, (match_later > match_now) ? 1 : 0, 1'b1));
      return;
    end
    if (fits_now && fits_later) begin
      report_error($sformatf("crossfade from set %0d to %0d fits two start points", set_a, set_b));
      return;
    end
    lead = fits_now ? 0 : 1;
    if (lead == 1 && !check_pure(index, set_a, m, 1'b0))
      return;
    if (!start_in_window(index + lead, plan_strobe[entry], ratio, $sformatf("crossfade %0d to %0d", set_a, set_b)))
      return;
    for (int q = lead; q < lead + length; q++)
      if (!check_spacing(index + q) || !check_latency(index + q, ratio, m + q))
        return;
    if (!request_fall_near(entry, index + lead + length - 1, ratio))
      return;
    index = index + lead + length;
    m     = m + lead + length;
    ok    = 1'b1;
  endtask

  task automatic check_cut(int entry, inout int index, inout int m, output bit ok);
    int set_a;
    int set_b;
    int first_b;
    set_a = plan_from[entry];
    set_b = plan_to[entry];
    ok    = 1'b0;

    while (index < rx_count && rx_set[index] === 4'(set_a)) begin
      if (!check_pure(index, set_a, m, 1'b0))
        return;
      index++;
      m++;
    end
    if (index >= rx_count) begin
      report_error($sformatf("no output of set %0d after the cut from set %0d", set_b, set_a));
      return;
    end
    first_b = align_outputs(index, set_b);
    if (first_b < 0)
      return;
    if (!start_in_window(index, plan_strobe[entry], set_ratio(set_b), $sformatf("cut %0d to %0d", set_a, set_b)))
      return;
    if (index > epoch_rx_first && rx_cycle[index - 1] + cycles_per_output(set_ratio(set_a)) < rx_cycle[index]) begin
      report_error($sformatf("cut %0d to %0d: output y%0d[%0d] was due at cycle %0d, before the first output of set %0d at cycle %0d",
                             set_a, set_b, set_a, m, rx_cycle[index - 1] + cycles_per_output(set_ratio(set_a)),
                             set_b, rx_cycle[index]));
      return;
    end
    if (!check_latency(index, set_ratio(set_b), first_b))
      return;
    if (!request_fall_near(entry, index, set_ratio(set_b)))
      return;
    $display("csf_tb: cut from set %0d to set %0d after y%0d[%0d], first output y%0d[%0d] at cycle %0d",
             set_a, set_b, set_a, m - 1, set_b, first_b, rx_cycle[index]);
    index++;
    m  = first_b + 1;
    ok = 1'b1;
  endtask

  // Check every output since the last core reset against the plan
  task automatic check_epoch();
    int index;
    int entry;
    int set;
    int m;
    int limit;
    bit ok;

    index = epoch_rx_first;
    entry = epoch_plan_first;
    if (entry >= plan_count) begin
      if (rx_count > index)
        report_error($sformatf("output %s without a started set", output_text(index)));
      return;
    end
    if (plan_kind[entry] != KIND_FIRST) begin
      report_error("plan does not begin with a first start");
      return;
    end

    // First start
    set = plan_to[entry];
    if (index >= rx_count) begin
      report_error($sformatf("no output after the first start of set %0d", set));
      return;
    end
    if (rx_cycle[index] <= plan_strobe[entry]) begin
      report_error($sformatf("output %s before the strobe of the first start at cycle %0d",
                             output_text(index), plan_strobe[entry]));
      return;
    end
    m = align_outputs(index, set);
    if (m < 0)
      return;
    if (!start_in_window(index, plan_strobe[entry], set_ratio(set), $sformatf("first start of set %0d", set)))
      return;
    if (!check_pure(index, set, m, 1'b1))
      return;
    index++;
    m++;
    entry++;

    // Switches
    forever begin
      limit = (entry < plan_count) ? plan_strobe[entry] : 32'h7FFF_FFFF;
      while (index < rx_count && rx_cycle[index] <= limit) begin
        if (!check_pure(index, set, m, 1'b0))
          return;
        index++;
        m++;
      end
      if (entry >= plan_count)
        break;
      if (plan_from[entry] != set) begin
        report_error($sformatf("plan switches from set %0d while set %0d is active", plan_from[entry], set));
        return;
      end
      if (plan_kind[entry] == KIND_CROSSFADE)
        check_crossfade(entry, index, m, ok);
      else
        check_cut(entry, index, m, ok);
      if (!ok)
        return;
      set = plan_to[entry];
      entry++;
    end
    $display("csf_tb: %0d outputs checked since cycle %0d, %0d switches", rx_count - epoch_rx_first,
             (epoch_rx_first < rx_count) ? rx_cycle[epoch_rx_first] : cycle, plan_count - epoch_plan_first - 1);
  endtask

  task automatic start_epoch();
    epoch_rx_first   = rx_count;
    epoch_plan_first = plan_count;
    input_enable     = 1'b0;
    input_ptr        = 0;
    input_wait       = 0;
    active_set       = -1;
  endtask

  // ===========================================================================
  // Block set-up and switching
  // ===========================================================================

  task automatic reset_block(int hold, int release_parity);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_cycles(hold);
    while (release_parity >= 0 && cycle % 2 != release_parity)
      @(tick);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    wait_cycles(24);
    ctrl_value = 32'h0000_0400;
    start_epoch();
  endtask

  task automatic program_sets(logic [15:0] sets);
    for (int set = 0; set < SETS; set++) begin
      if (!sets[set])
        continue;
      for (int column = 0; column < COLUMNS; column++)
        for (int word = 0; word < 16; word++)
          reg_write(coef_address(column, set, word), set_words[64 * set + 16 * column + word]);
      reg_write(desc_address(set), {20'h0, set_desc[set]});
    end
  endtask

  task automatic set_ctrl(logic [31:0] value);
    reg_write(ADDR_CTRL, value);
    ctrl_value = value;
  endtask

  task automatic set_shift(int shift);
    set_ctrl({ctrl_value[31:12], 4'(shift), ctrl_value[7:0]});
  endtask

  function automatic int inputs_to_fill(int set);
    int ratio;
    ratio = set_ratio(set);
    return taps_of(ratio) * ratio + 2 * ratio + 24;
  endfunction

  task automatic check_status(logic [31:0] mask, logic [31:0] expected, string what);
    read_expect(ADDR_STATUS, expected, mask, {what, " (STATUS)"});
  endtask

  // First start of a set after a core reset, the input already running
  bit start_go;
  int start_set;
  bit start_map;

  initial begin
    forever begin
      wait (start_go);
      start_first_now(start_set, start_map);
      start_go = 1'b0;
    end
  end

  task automatic start_first(int set, bit write_map);
    start_set = set;
    start_map = write_map;
    start_go  = 1'b1;
    wait (!start_go);
  endtask

  task automatic start_first_now(int set, bit write_map);
    int first_input;
    int rises;
    if (write_map)
      reg_write(ADDR_CLASS_MAP0, 32'(set));
    rises       = request_rise_count;
    first_input = input_ptr;
    set_ctrl(ctrl_value | CTRL_ENABLE);

    // A strobe before the history is full must be ignored
    wait_inputs(first_input + inputs_to_fill(set) / 2);
    @(tick);
    strobe_pulse(1);
    wait_inputs(first_input + inputs_to_fill(set));
    check_status(32'h0000_2F10, 32'h0000_2000 | (32'(set) << 8),
                 $sformatf("history of set %0d full before its first start", set));

    wait_cycles(random_range(1, 24));
    strobe_pulse(random_range(1, 3));
    void'(plan_add(KIND_FIRST, -1, set, 0, strobe_cycle));
    wait_outputs(1, cycles_per_output(set_ratio(set)) + 40);
    if (request_rise_count != rises)
      report_error("gl_switch_req rose during the first start");
    check_status(32'h0000_001F, 32'h0000_0010 | 32'(set), $sformatf("set %0d active after its first start", set));
    active_set = set;
  endtask

  task automatic request_switch(int set);
    reg_write(ADDR_CLASS_MAP0, 32'(set));
  endtask

  // Answer one switch request: acknowledge, strobe, wait for the end
  bit switch_go;
  int switch_set;
  int switch_delays [0:2];

  initial begin
    forever begin
      wait (switch_go);
      serve_switch_now(switch_set, switch_delays[0], switch_delays[1], switch_delays[2]);
      switch_go = 1'b0;
    end
  end

  task automatic serve_switch(int set, int ack_delay, int strobe_delay, int release_delay);
    switch_set       = set;
    switch_delays[0] = ack_delay;
    switch_delays[1] = strobe_delay;
    switch_delays[2] = release_delay;
    switch_go        = 1'b1;
    wait (!switch_go);
  endtask

  task automatic serve_switch_now(int set, int ack_delay, int strobe_delay, int release_delay);
    int kind;
    int entry;
    int length;
    bit seen;
    kind   = (set_ratio(set) == set_ratio(active_set)) ? KIND_CROSSFADE : KIND_CUT;
    length = (kind == KIND_CROSSFADE) ? ramp_length(int'(ctrl_value[11:8])) : 1;

    wait_request(1'b1, inputs_to_fill(set) * input_spacing + 3000, seen);
    if (!seen) begin
      report_error($sformatf("no gl_switch_req for the switch from set %0d to %0d", active_set, set));
      return;
    end
    check_status(32'h0000_7F00, 32'h0000_7000 | (32'(set) << 8),
                 $sformatf("incoming set %0d ready with its request", set));

    wait_cycles(ack_delay);
    gl_switch_ack = 1'b1;
    wait_cycles(strobe_delay);
    strobe_pulse(random_range(1, 3));
    entry = plan_add(kind, active_set, set, int'(ctrl_value[11:8]), strobe_cycle);

    wait_request(1'b0, (length + 4) * cycles_per_output(set_ratio(set)) + 200, seen);
    if (!seen) begin
      report_error($sformatf("gl_switch_req stays high after the switch from set %0d to %0d", active_set, set));
      return;
    end
    plan_request_fall[entry] = request_fall_cycle;
    wait_cycles(release_delay);
    gl_switch_ack = 1'b0;
    active_set    = set;
    check_status(32'h0000_001F, 32'h0000_0010 | 32'(set), $sformatf("set %0d active after the switch", set));
  endtask

  task automatic switch_to(int set);
    request_switch(set);
    serve_switch(set, random_range(0, 12), random_range(0, 40), random_range(0, 6));
  endtask

  task automatic expect_no_request(int cycles, string what);
    int rises;
    rises = request_rise_count;
    wait_cycles(cycles);
    if (request_rise_count != rises || seen_switch_req === 1'b1)
      report_error($sformatf("gl_switch_req rose: %s", what));
  endtask

  bit check_go;

  initial begin
    forever begin
      wait (check_go);
      check_epoch();
      check_go = 1'b0;
    end
  end

  task automatic end_epoch();
    check_go = 1'b1;
    wait (!check_go);
  endtask

  // ===========================================================================
  // Detector levels
  // ===========================================================================

  longint threshold [0:5];
  int     windows_done;
  int     level_upper;
  int     level_lower;
  bit     detector_tracking;
  bit     class_frozen;
  int     frozen_class;
  int     class_map [0:15];

  initial begin
    forever begin
      @(tick);
      if (detector_tracking && windows_done < det_len && input_ptr > 128 * windows_done + 127 &&
          cycle >= input_cycle[128 * windows_done + 127] + 32) begin
        level_upper = next_level(level_upper, longint'(det_energy[windows_done][63:32]),
                                 threshold[0], threshold[1], threshold[2]);
        level_lower = next_level(level_lower, longint'(det_energy[windows_done][31:0]),
                                 threshold[3], threshold[4], threshold[5]);
        windows_done++;
      end
    end
  end

  function automatic int expected_class();
    if (ctrl_value[1])
      return int'(ctrl_value[7:4]);
    return class_frozen ? frozen_class : 4 * level_upper + level_lower;
  endfunction

  task automatic write_threshold(int index, longint value);
    reg_write(ADDR_UPPER_T1 + 13'(4 * index), 32'(value));
    threshold[index] = value;
  endtask

  task automatic write_class_map();
    logic [31:0] low;
    logic [31:0] high;
    for (int c = 0; c < 8; c++) begin
      low[4 * c +: 4]  = 4'(class_map[c]);
      high[4 * c +: 4] = 4'(class_map[c + 8]);
    end
    reg_write(ADDR_CLASS_MAP0, low);
    reg_write(ADDR_CLASS_MAP1, high);
  endtask

  // Wait for the middle of the next detector window
  task automatic next_window_middle();
    int target;
    target = 128 * ((input_ptr + 63) / 128) + 64;
    wait_inputs(target + 1);
  endtask

  task automatic check_levels(string what);
    logic [31:0] status;
    read_status(status);
    if (int'(status[25:24]) != level_upper || int'(status[27:26]) != level_lower ||
        int'(status[23:20]) != expected_class())
      report_error($sformatf("%s after window %0d: levels %0d %0d class %0d, expected %0d %0d class %0d",
                             what, windows_done - 1, status[25:24], status[27:26], status[23:20],
                             level_upper, level_lower, expected_class()));
  endtask

  task automatic watch_windows(int count, string what);
    repeat (count) begin
      next_window_middle();
      check_levels(what);
    end
  endtask

  // Energy of window k, detector 0 upper and 1 lower
  function automatic longint window_energy(int k, int detector);
    logic [31:0] energy;
    energy = (detector != 0) ? det_energy[k][31:0] : det_energy[k][63:32];
    return longint'(energy);
  endfunction

  function automatic longint energy_minimum(int detector);
    longint result;
    result = 64'h7FFF_FFFF;
    for (int k = 2; k < 80 && k < det_len; k++)
      if (window_energy(k, detector) < result)
        result = window_energy(k, detector);
    return result;
  endfunction

  function automatic longint energy_maximum(int detector);
    longint result;
    result = 0;
    for (int k = 2; k < 80 && k < det_len; k++)
      if (window_energy(k, detector) > result)
        result = window_energy(k, detector);
    return result;
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Sustained load at 100 MHz, then idle
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int          window_cycles;
    int          first_index;
    int          last_index;
    real         load_start;
    real         load_end;
    real         idle_start;
    real         idle_end;
    int          idle_outputs;

    watchdog_cycles = 40000;
    load_case("noise", 0);
    reset_block(20, -1);
    program_sets(16'h0001);
    reg_write(ADDR_SET_RELEASE, 32'h0001);
    input_enable = 1'b1;
    start_first(0, 1'b1);
    wait_outputs(16, 400);

    // Full load with register traffic on the coefficient port
    window_cycles = int'(2600.0 / period_ns) + 1;
    load_start    = $realtime;
    first_index   = rx_count;
    for (int word = 0; $realtime < load_start + window_cycles * period_ns; word = (word + 1) % 16) begin
      reg_write(coef_address(word % COLUMNS, 9, word), 32'(word * 32'h0101_0101));
      read_expect(coef_address(word % COLUMNS, 9, word), 32'(word * 32'h0101_0101), 32'hFFFF_FFFF,
                  "coefficient word of an unused set under load");
    end
    load_end   = $realtime;
    last_index = rx_count - 1;
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE cycles_per_output_bw100 %0.3f",
             real'(rx_cycle[last_index] - rx_cycle[first_index]) / real'(last_index - first_index));

    // Idle with the output drained
    input_enable = 1'b0;
    wait_cycles(200);
    idle_outputs = rx_count;
    idle_start   = $realtime;
    wait_cycles(int'(2600.0 / period_ns) + 1);
    idle_end     = $realtime;
    if (rx_count != idle_outputs)
      report_error($sformatf("%0d outputs during the idle window", rx_count - idle_outputs));
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    end_epoch();
  endtask

  // ---------------------------------------------------------------------------
  // Sustained load at 20 MHz
  // ---------------------------------------------------------------------------

  task automatic run_bw20();
    int first_index;
    int last_index;

    watchdog_cycles = 30000;
    load_case("noise", 3);
    reset_block(20, -1);
    program_sets(16'h0008);
    reg_write(ADDR_SET_RELEASE, 32'h0008);
    input_enable = 1'b1;
    start_first(3, 1'b1);
    wait_outputs(4, 400);
    first_index = rx_count;
    wait_outputs(48, 48 * 40);
    last_index = rx_count - 1;
    $display("FIGURE cycles_per_output_bw20 %0.3f",
             real'(rx_cycle[last_index] - rx_cycle[first_index]) / real'(last_index - first_index));
    end_epoch();
  endtask

  // ---------------------------------------------------------------------------
  // Same-ratio crossfades at every ratio, cuts between them
  // ---------------------------------------------------------------------------

  task automatic run_crossfade();
    watchdog_cycles = 120000;
    load_case("noise", 8);
    reset_block(20, -1);
    program_sets(16'h01FF);
    reg_write(ADDR_SET_RELEASE, 32'h01FF);

    // The detectors run on the whole case while the class is held at 0
    reg_write(ADDR_DET_CFG, 32'h0000_0006);
    write_threshold(0, 14_000_000);
    write_threshold(1, 20_000_000);
    write_threshold(2, 1_000_000);
    write_threshold(3, 14_000_000);
    write_threshold(4, 21_000_000);
    write_threshold(5, 500_000);
    set_ctrl(CTRL_OVERRIDE | (32'h0 << CTRL_CLASS_LSB) | (32'h4 << CTRL_XFADE_LSB));
    level_upper       = 0;
    level_lower       = 0;
    windows_done      = 0;
    class_frozen      = 1'b0;
    detector_tracking = 1'b1;
    input_enable      = 1'b1;

    // Ratio 1, a shift above 8 acting as 8
    set_shift(12);
    start_first(0, 1'b1);
    wait_outputs(6, 200);
    switch_to(1);

    // Ratio 2
    set_shift(0);
    switch_to(7);
    wait_outputs(4, 400);
    switch_to(2);

    // Ratio 4
    set_shift(5);
    switch_to(3);
    wait_outputs(4, 800);
    switch_to(6);

    // Ratio 8
    set_shift(2);
    switch_to(4);
    wait_outputs(4, 1600);
    switch_to(8);

    // Back to ratio 1
    switch_to(5);
    wait_outputs(32, 800);
    check_levels("noise at ratio 1");

    // Ratio 8 through the full-scale square wave, which saturates every
    // half-band stage, then set 6 through the tap-sign pattern, which drives
    // the output to both limits
    wait_inputs(17200);
    switch_to(4);
    while (input_ptr < 20400)
      watch_windows(1, "square wave");
    switch_to(6);
    while (input_ptr < 23700)
      watch_windows(1, "tap-sign pattern");
    wait_inputs(input_len);
    wait_cycles(200);
    detector_tracking = 1'b0;
    end_epoch();
  endtask

  // ---------------------------------------------------------------------------
  // Cuts across ratios
  // ---------------------------------------------------------------------------

  task automatic run_cut();
    logic [31:0] pattern;
    watchdog_cycles = 60000;
    load_case("noise", 8);
    reset_block(20, -1);
    program_sets(16'h00B9);
    reg_write(ADDR_SET_RELEASE, 32'h00B9);
    input_enable = 1'b1;
    set_shift(3);
    start_first(0, 1'b1);
    wait_outputs(8, 200);

    // Ratio 1 to 8, with coefficient writes to both copies during the fill
    request_switch(4);
    for (int word = 0; word < 16; word++) begin
      pattern = 32'h1357_9BDF ^ (32'(word) << 20);
      reg_write(coef_address(word % COLUMNS, 10, word), pattern);
      read_expect(coef_address(word % COLUMNS, 10, word), pattern, 32'hFFFF_FFFF,
                  "coefficient written during a ratio change");
    end
    serve_switch(4, random_range(0, 12), random_range(0, 60), 2);
    wait_outputs(3, 400);

    switch_to(7);
    wait_outputs(3, 200);
    switch_to(3);
    wait_outputs(3, 200);
    switch_to(5);
    wait_outputs(24, 400);
    end_epoch();
  endtask

  // ---------------------------------------------------------------------------
  // Withheld strobe and strobe timeout
  // ---------------------------------------------------------------------------

  // One switch with the strobe a given number of cycles after the cycle in
  // which the acknowledge is raised. A switch that times out is served again.
  task automatic strobe_after_ack(int delay, output bit taken);
    logic [31:0] status;
    int          target;
    bit          seen;

    target = (active_set == 0) ? 1 : 0;
    request_switch(target);
    wait_request(1'b1, 3000, seen);
    gl_switch_ack = 1'b1;
    wait_cycles(delay);
    strobe_pulse(1);
    wait_request(1'b0, 400, seen);
    if (!seen)
      report_error($sformatf("gl_switch_req still high after a strobe %0d cycles after the acknowledge", delay));
    read_status(status);
    taken = !status[ST_TIMEOUT];
    if (taken) begin
      plan_request_fall[plan_add(KIND_CROSSFADE, active_set, target, int'(ctrl_value[11:8]), strobe_cycle)] =
        request_fall_cycle;
      gl_switch_ack = 1'b0;
      active_set    = target;
    end else begin
      gl_switch_ack = 1'b0;
      reg_write(ADDR_STATUS, 32'h0001_0000);
      serve_switch(target, 2, 0, 1);
    end
    wait_outputs(4, 200);
  endtask

  task automatic run_timeout();
    localparam int TIMEOUT = 160;
    int          ack_cycle;
    int          window;
    int          timeouts [0:3];
    bit          taken;
    bit          seen;

    watchdog_cycles = 80000;
    load_case("noise", 1);
    reset_block(20, -1);
    program_sets(16'h0003);
    reg_write(ADDR_SET_RELEASE, 32'h0003);
    reg_write(ADDR_STROBE_TIMEOUT, TIMEOUT);
    input_enable = 1'b1;
    set_shift(1);
    start_first(0, 1'b1);

    // First strobe after the core reset, one cycle after the window
    request_switch(1);
    wait_request(1'b1, 3000, seen);
    wait_cycles(5);
    gl_switch_ack = 1'b1;
    wait_cycles(TIMEOUT + 1);
    strobe_pulse(1);
    wait_request(1'b0, 100, seen);
    if (!seen)
      report_error("gl_switch_req still high after a strobe one cycle after the window");
    check_status(32'h0001_401F, 32'h0001_0010, "strobe one cycle after the window with set 0 kept");
    wait_cycles(3);
    gl_switch_ack = 1'b0;
    reg_write(ADDR_STATUS, 32'h0001_0000);
    check_status(32'h0001_0000, 32'h0, "TIMEOUT cleared after the late strobe");

    // Strobe withheld
    wait_request(1'b1, 3000, seen);
    wait_cycles(5);
    gl_switch_ack = 1'b1;
    ack_cycle     = cycle;
    wait_request(1'b0, TIMEOUT + 100, seen);
    if (!seen)
      report_error("gl_switch_req still high after the strobe timeout");
    else if (request_fall_cycle < ack_cycle + TIMEOUT || request_fall_cycle > ack_cycle + TIMEOUT + 10)
      report_error($sformatf("gl_switch_req fell %0d cycles after the acknowledge, STROBE_TIMEOUT is %0d",
                             request_fall_cycle - ack_cycle, TIMEOUT));
    check_status(32'h0001_401F, 32'h0001_0010, "timeout with set 0 kept");
    wait_cycles(3);
    gl_switch_ack = 1'b0;
    reg_write(ADDR_STATUS, 32'h0001_0000);
    check_status(32'h0001_0000, 32'h0, "TIMEOUT cleared by writing 1");

    // The target is evaluated again and the restored strobe completes it
    serve_switch(1, 4, 30, 2);
    wait_outputs(4, 200);

    // Strobe near the timeout, switching back and forth. The strobe is taken
    // up to STROBE_TIMEOUT cycles after the acknowledge is seen.
    for (int offset = -2; offset <= 2; offset++) begin
      strobe_after_ack(TIMEOUT + offset, taken);
      if (taken != (offset <= 0))
        report_error($sformatf("strobe %0d cycles after the acknowledge %s, STROBE_TIMEOUT is %0d", TIMEOUT + offset,
                               taken ? "taken" : "timed out", TIMEOUT));
    end

    // The window edge at other values, 0 acting as 1
    timeouts = '{0, 1, 2, 37};
    foreach (timeouts[k]) begin
      reg_write(ADDR_STROBE_TIMEOUT, timeouts[k]);
      window = (timeouts[k] == 0) ? 1 : timeouts[k];
      for (int delay = window; delay <= window + 1; delay++) begin
        strobe_after_ack(delay, taken);
        if (taken != (delay == window))
          report_error($sformatf("strobe %0d cycles after the acknowledge %s, STROBE_TIMEOUT is %0d", delay,
                                 taken ? "taken" : "timed out", timeouts[k]));
      end
    end
    end_epoch();
  endtask

  // ---------------------------------------------------------------------------
  // Set ownership
  // ---------------------------------------------------------------------------

  task automatic run_ownership();
    logic [31:0] original;
    int          response;

    watchdog_cycles = 60000;
    load_case("noise", 5);
    reset_block(20, -1);
    read_expect(ADDR_SET_OWNER, 32'h0000_FFFF, 32'hFFFF_FFFF, "every set owned by the register port after reset");
    program_sets(16'h0023);
    reg_write(ADDR_SET_RELEASE, 32'h0023);
    read_expect(ADDR_SET_OWNER, 32'h0000_FFDC, 32'hFFFF_FFFF, "sets 0, 1 and 5 released");

    // Writes to sets the register port does not own
    original = set_words[64 * 0 + 16 * 2 + 1];
    write_expect(coef_address(2, 0, 1), ~original, 4'hF, RESP_SLVERR);
    read_expect(coef_address(2, 0, 1), original, 32'hFFFF_FFFF, "refused coefficient write changes nothing");
    write_expect(desc_address(0), 32'h0000_0103, 4'hF, RESP_SLVERR);
    read_expect(desc_address(0), 32'h0000_0100, 32'hFFFF_FFFF, "refused descriptor write changes nothing");

    // First start after reset
    input_enable = 1'b1;
    set_shift(1);
    start_first(0, 1'b1);

    // Request of the active set, cancelled by a release
    reg_write(ADDR_SET_REQUEST, 32'h0001);
    read_expect(ADDR_SET_REQUEST, 32'h0001, 32'hFFFF, "request of the active set pending");
    read_expect(ADDR_SET_OWNER, 32'hFFDC, 32'hFFFF, "active set still owned by the datapath");
    reg_write(ADDR_SET_RELEASE, 32'h0001);
    read_expect(ADDR_SET_REQUEST, 32'h0000, 32'hFFFF, "release cancels the pending request");
    read_expect(ADDR_SET_OWNER, 32'hFFDC, 32'hFFFF, "release of a datapath set changes nothing");

    // Request of the active set, granted when a switch ends
    reg_write(ADDR_SET_REQUEST, 32'h0001);
    switch_to(1);
    wait_cycles(20);
    read_expect(ADDR_SET_REQUEST, 32'h0000, 32'hFFFF, "request granted after the switch");
    read_expect(ADDR_SET_OWNER, 32'hFFDD, 32'hFFFF, "set 0 back with the register port");

    // A set owned by the register port is never a target, nor one without a valid descriptor
    request_switch(0);
    expect_no_request(inputs_to_fill(0) * 4 + 200, "target owned by the register port");
    reg_write(coef_address(2, 0, 1), original);
    reg_write(ADDR_SET_RELEASE, 32'h0200);
    request_switch(9);
    expect_no_request(inputs_to_fill(0) * 4 + 200, "target without a valid descriptor");
    reg_write(ADDR_SET_REQUEST, 32'h0200);

    // Request of the incoming set before its switch request rises
    request_switch(5);
    wait_cycles(60);
    reg_write(ADDR_SET_REQUEST, 32'h0020);
    expect_no_request(inputs_to_fill(5) * 4 + 200, "switch to a set requested before the switch request");
    read_expect(ADDR_SET_OWNER, 32'hFFFD, 32'hFFFF, "requested incoming set granted");
    check_status(32'h0000_101F, 32'h0000_0011, "switch ended and set 1 kept");

    // Request of the incoming set after its switch request rose
    reg_write(ADDR_SET_RELEASE, 32'h0020);
    serve_switch_with_request(5);
    read_expect(ADDR_SET_REQUEST, 32'h0020, 32'hFFFF, "request of the new active set pending");
    read_expect(ADDR_SET_OWNER, 32'hFFDD, 32'hFFFF, "new active set still owned by the datapath");

    // Away from it, with the table turned back during the switch
    request_switch(1);
    serve_switch_table_back(1, 5);
    wait_cycles(20);
    read_expect(ADDR_SET_REQUEST, 32'h0000, 32'hFFFF, "request granted once the set left the datapath");
    read_expect(ADDR_SET_OWNER, 32'hFFFF & ~32'h0002, 32'hFFFF, "set 5 back with the register port");
    expect_no_request(inputs_to_fill(5) * 4 + 200, "set with a granted request mapped again");
    axi_write(coef_address(1, 5, 0), set_words[64 * 5 + 16 * 1], 4'hF, response);
    if (response != RESP_OKAY)
      report_error("write to a granted set refused");
    wait_outputs(8, 200);
    end_epoch();
  endtask

  // Serve a switch and request the incoming set once its request is up
  task automatic serve_switch_with_request(int set);
    bit seen;
    request_switch(set);
    wait_request(1'b1, inputs_to_fill(set) * 4 + 2000, seen);
    if (!seen)
      report_error($sformatf("no gl_switch_req for the switch to set %0d", set));
    reg_write(ADDR_SET_REQUEST, 32'(1 << set));
    read_expect(ADDR_SET_REQUEST, 32'(1 << set), 32'hFFFF, "request of the incoming set pending");
    serve_switch(set, 0, random_range(0, 20), 2);
  endtask

  // Serve a switch while the class table is turned back to another set
  task automatic serve_switch_table_back(int set, int other);
    bit seen;
    wait_request(1'b1, inputs_to_fill(set) * 4 + 2000, seen);
    if (!seen)
      report_error($sformatf("no gl_switch_req for the switch to set %0d", set));
    reg_write(ADDR_CLASS_MAP0, 32'(other));
    serve_switch(set, 2, random_range(0, 20), 2);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  logic [31:0] during_reset_data;
  int          during_reset_response;
  int          during_reset_accept;

  task automatic core_reset_during_write(int column, int word, int delay);
    logic [31:0] correct;
    int          response;
    int          rise_cycle;

    correct               = set_words[64 * 5 + 16 * column + word];
    reset_after_accept    = delay;
    during_reset_response = RESP_LOST;
    gl_gain_req           = 1'b1;
    fork
      axi_write(coef_address(column, 5, word), correct, 4'hF, response);
      begin
        wait (rst_core_n === 1'b0);

        // A read offered during the reset is taken in the first cycle after it
        wait_cycles(10);
        fork
          begin
            axi_read(ADDR_CTRL, during_reset_data, during_reset_response);
            during_reset_accept = ar_accept_cycle;
          end
        join_none
        // Samples sent during the reset are dropped, later ones would count
        wait_cycles(30);
        input_enable = 1'b0;
        rst_core_n   = 1'b1;
        rise_cycle   = cycle;
      end
    join
    wait (!read_busy);
    if (response != RESP_OKAY)
      report_error($sformatf("coefficient write cut by the core reset: %s", response_name(response)));
    if (b_accept_cycle <= rise_cycle)
      report_error("coefficient write answered before the core reset ended");
    if (during_reset_response != RESP_OKAY || during_reset_data !== ctrl_value)
      report_error($sformatf("read of CTRL offered during the core reset: %h %s, expected %h OKAY",
                             during_reset_data, response_name(during_reset_response), ctrl_value));
    if (during_reset_accept <= rise_cycle)
      report_error("read accepted before the core reset ended");
    gl_gain_req = 1'b0;

    read_expect(ADDR_SET_OWNER, 32'h0000_FFFF, 32'hFFFF_FFFF, "every set back with the register port");
    read_expect(ADDR_CLASS_MAP0, 32'h0000_0005, 32'hFFFF_FFFF, "class table kept through the core reset");
    read_expect(coef_address(column, 5, word), correct, 32'hFFFF_FFFF, "coefficient write repeated after the core reset");
  endtask

  // Run set 5 in both paths: the paths exchange roles at every switch
  task automatic run_set_in_both_paths();
    reg_write(ADDR_SET_RELEASE, 32'h0023);
    input_enable = 1'b1;
    start_first(5, 1'b1);
    switch_to(0);
    switch_to(1);
    switch_to(5);
    wait_outputs(8, 200);
  endtask

  task automatic run_core_reset();
    watchdog_cycles = 60000;
    load_case("noise", 5);
    reset_block(20, -1);
    program_sets(16'h0023);
    reg_write(coef_address(1, 5, 1), set_words[64 * 5 + 16 * 1 + 1] ^ 32'h4000_4000);
    reg_write(ADDR_SET_RELEASE, 32'h0003);
    input_enable = 1'b1;
    set_shift(1);
    start_first(0, 1'b1);
    switch_to(1);
    wait_outputs(20, 400);

    // Reset on the edge that accepts the write
    request_switch(5);
    core_reset_during_write(1, 1, 0);
    end_epoch();
    start_epoch();
    run_set_in_both_paths();

    // Free set 5 again and spoil another word
    switch_to(0);
    reg_write(ADDR_SET_REQUEST, 32'h0020);
    read_expect(ADDR_SET_OWNER, 32'hFFFF & ~32'h0003, 32'hFFFF, "set 5 granted");
    reg_write(coef_address(3, 5, 2), set_words[64 * 5 + 16 * 3 + 2] ^ 32'h2000_2000);

    // Reset two cycles after the write was accepted
    request_switch(5);
    core_reset_during_write(3, 2, 2);
    end_epoch();
    start_epoch();
    run_set_in_both_paths();
    input_enable = 1'b0;
    wait_cycles(150);
    end_epoch();

    // A release accepted next to a core reset is made again after it
    for (int delay = 0; delay <= 2; delay++) begin
      start_epoch();
      reset_after_accept = delay;
      fork
        reg_write(ADDR_SET_RELEASE, 32'h0002);
        begin
          wait (rst_core_n === 1'b0);
          wait_cycles(20);
          rst_core_n = 1'b1;
        end
      join
      read_expect(ADDR_SET_OWNER, 32'h0000_FFFD, 32'hFFFF_FFFF, "release made again after the core reset");
      end_epoch();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register reset alone
  // ---------------------------------------------------------------------------

  task automatic run_reg_reset();
    logic [31:0] data;
    int          response;
    int          entry;
    int          write_response;
    int          read_response;
    bit          seen;

    watchdog_cycles = 40000;
    load_case("noise", 1);
    reset_block(20, -1);
    program_sets(16'h0003);
    reg_write(ADDR_SET_RELEASE, 32'h0003);
    reg_write(ADDR_STROBE_TIMEOUT, 32'h0000_4000);
    input_enable = 1'b1;
    gain_random  = 1'b1;
    set_shift(4);
    start_first(0, 1'b1);
    wait_outputs(8, 200);

    // Switch request up, then the register reset during a read held by rready
    request_switch(1);
    wait_request(1'b1, 3000, seen);
    gl_switch_ack    = 1'b1;
    read_ready_delay = 100000;
    fork
      axi_read(ADDR_ID, data, response);
      begin
        wait (read_pending == 1);
        wait_cycles(6);
        rst_reg_n = 1'b0;
      end
    join
    read_ready_delay = 0;
    s_axi_rready     = 1'b0;
    if (response != RESP_DROPPED)
      report_error($sformatf("read cut by the register reset: %s", response_name(response)));

    // The raised switch completes while the register port is in reset
    wait_cycles(12);
    strobe_pulse(1);
    entry = plan_add(KIND_CROSSFADE, 0, 1, 4, strobe_cycle);
    wait_request(1'b0, 400, seen);
    if (!seen)
      report_error("switch raised before the register reset did not complete");
    plan_request_fall[entry] = request_fall_cycle;
    wait_cycles(3);
    gl_switch_ack = 1'b0;
    active_set    = 1;
    wait_cycles(40);

    // Accesses in the first register cycle after the reset
    rst_reg_n = 1'b1;
    fork
      axi_write(ADDR_STROBE_TIMEOUT, 32'h0000_1234, 4'hF, write_response);
      axi_read(ADDR_ID, data, read_response);
    join
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || data !== ID_VALUE)
      report_error($sformatf("accesses after the register reset: write %s, read %h %s",
                             response_name(write_response), data, response_name(read_response)));
    if (aw_accept_cycle <= reg_reset_rise_cycle || ar_accept_cycle <= reg_reset_rise_cycle)
      report_error("access accepted before the register reset ended");
    read_expect(ADDR_STROBE_TIMEOUT, 32'h0000_1234, 32'hFFFF_FFFF, "write after the register reset");
    read_expect(ADDR_CTRL, 32'h0000_0400, 32'hFFFF_FFFF, "CTRL back to its reset value");
    read_expect(desc_address(1), 32'h0, 32'hFFFF_FFFF, "descriptor back to its reset value");
    read_expect(ADDR_CLASS_MAP0, 32'h0, 32'hFFFF_FFFF, "class table back to its reset value");
    check_status(32'h0000_101F, 32'h0000_0011, "set 1 still active after the register reset");
    ctrl_value = 32'h0000_0400;

    // No switch until the block is enabled again
    reg_write(ADDR_SET_REQUEST, 32'h0001);
    reg_write(desc_address(0), {20'h0, set_desc[0]});
    reg_write(ADDR_SET_RELEASE, 32'h0001);
    expect_no_request(inputs_to_fill(0) * 4 + 300, "switch started while CTRL.ENABLE was clear");
    set_ctrl(32'h0000_0201);
    serve_switch(0, 3, 11, 2);
    wait_outputs(6, 200);

    // Register reset while a write response waits for bready
    write_ready_delay = 100000;
    fork
      axi_write(ADDR_CLASS_MAP1, 32'h1111_1111, 4'hF, response);
      begin
        wait (write_pending == 1);
        wait_cycles(5);
        rst_reg_n = 1'b0;
      end
    join
    write_ready_delay = 0;
    s_axi_bready      = 1'b0;
    if (response != RESP_DROPPED)
      report_error($sformatf("write cut by the register reset: %s", response_name(response)));
    wait_cycles(20);
    rst_reg_n = 1'b1;
    read_expect(ADDR_CLASS_MAP1, 32'h0, 32'hFFFF_FFFF, "class table after the second register reset");
    wait_outputs(6, 200);
    gain_random = 1'b0;
    end_epoch();
  endtask

  // ---------------------------------------------------------------------------
  // Reset release on both core-edge phases
  // ---------------------------------------------------------------------------

  task automatic register_traffic(string phase);
    logic [12:0] address [];
    logic [31:0] data [];
    logic [31:0] read_back [];
    int          response [];
    logic [31:0] value;

    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID after release ", phase});
    value = (random_word() & 32'h00FF_FFFF);
    reg_write(ADDR_STROBE_TIMEOUT, value);
    read_expect(ADDR_STROBE_TIMEOUT, value, 32'hFFFF_FFFF, {"STROBE_TIMEOUT after release ", phase});
    reg_write(coef_address(2, 12, 7), ~value);
    read_expect(coef_address(2, 12, 7), ~value, 32'hFFFF_FFFF, {"coefficient word after release ", phase});

    address = new[4];
    data    = new[4];
    for (int k = 0; k < 4; k++) begin
      address[k] = ADDR_UPPER_T1 + 13'(4 * k);
      data[k]    = (random_word() & 32'h1FFF_FFFF);
    end
    axi_write_stream(address, data, response);
    axi_read_stream(address, read_back, response);
    for (int k = 0; k < 4; k++)
      if (read_back[k] !== data[k] || response[k] != RESP_OKAY)
        report_error($sformatf("back-to-back read of %h after release %s: %h %s, expected %h", address[k], phase,
                               read_back[k], response_name(response[k]), data[k]));
  endtask

  // The read is offered from the release on, so that arready rises in the
  // first register cycle in which the port may take it. A figure that falls
  // between two register clock edges allows the edge on either side.
  task automatic first_read_after_release(int release_cycle, int figure, bit phase_known, string what);
    int    rise;
    int    offset;
    bit    on_edge;
    string allowed;

    s_axi_araddr  = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    rise          = -1;
    while (rise < 0 && cycle - release_cycle < 40) begin
      @(tick);
      if (seen_arready === 1'b1)
        rise = cycle;
    end
    if (rise < 0) begin
      report_error($sformatf("%s: arready not raised within 40 cycles of the release", what));
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
      return;
    end

    offset  = rise - release_cycle;
    on_edge = phase_known || ((release_cycle + figure) % 2 == reg_edge_parity);
    allowed = on_edge ? $sformatf("%0d", figure) : $sformatf("%0d or %0d", figure - 1, figure + 1);
    if (on_edge ? (offset != figure) : (offset != figure - 1 && offset != figure + 1))
      report_error($sformatf("%s: arready rose %0d core cycles after the release, expected %s", what, offset, allowed));
    $display("csf_tb: %s: arready %0d core cycles after the release", what, offset);

    // The address is taken at the register clock edge after the next core cycle
    wait_cycles(2);
    s_axi_arvalid = 1'b0;
    while (seen_rvalid !== 1'b1 && cycle - rise < 40)
      @(tick);
    if (seen_rvalid !== 1'b1 || seen_rdata !== ID_VALUE || seen_rresp !== 2'(RESP_OKAY))
      report_error($sformatf("%s: first read returned %h, rvalid %b, rresp %b", what, seen_rdata, seen_rvalid, seen_rresp));
    wait_cycles(2);
    s_axi_rready = 1'b0;
    if (reg_edge_parity != rise % 2)
      report_error($sformatf("%s: arready rose at cycle %0d, off the register clock edges that reg_clk_phase marks",
                             what, rise));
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

  task automatic run_phase();
    int    parity [0:3];
    int    release_cycle;
    string reset_name;

    watchdog_cycles = 20000;
    load_sets();
    reset_block(20, 0);
    register_traffic("on an even cycle");
    parity[0] = reg_edge_parity;

    // Both resets for the shortest time allowed at power-up
    @(tick);
    while (cycle % 2 != 0)
      @(tick);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_cycles(4);
    release_resets(0, 1'b1, 1'b1, release_cycle);
    first_read_after_release(release_cycle, 10, 1'b1, "both resets held for 4 cycles");
    wait_cycles(20);

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_cycles(30);
    @(tick);
    release_resets(1, 1'b1, 1'b1, release_cycle);
    first_read_after_release(release_cycle, 10, 1'b1, "both resets released on an odd cycle");
    wait_cycles(20);
    register_traffic("on an odd cycle");
    parity[1] = reg_edge_parity;

    // Resets released apart
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_cycles(30);
    while (cycle % 2 != 0)
      @(tick);
    rst_reg_n = 1'b1;
    wait_cycles(3);
    rst_core_n = 1'b1;
    wait_cycles(24);
    register_traffic("of the register reset first");
    parity[2] = reg_edge_parity;

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_cycles(30);
    while (cycle % 2 != 1)
      @(tick);
    rst_core_n = 1'b1;
    wait_cycles(4);
    rst_reg_n = 1'b1;
    wait_cycles(24);
    register_traffic("of the core reset first");
    parity[3] = reg_edge_parity;

    // Register clock stop, the later reset asserted on either phase
    for (int k = 0; k < 4; k++) begin
      if (k == 2)
        rst_core_n = 1'b0;
      if (k == 3)
        rst_reg_n = 1'b0;
      wait_cycles(3);
      while (cycle % 2 != (reg_edge_parity + k) % 2)
        @(tick);
      rst_core_n = 1'b0;
      rst_reg_n  = 1'b0;
      wait_cycles(12);
      release_resets(k % 2, 1'b1, 1'b1, release_cycle);
      wait_cycles(24);
    end
    if (stop_checks[5] == 0 || stop_checks[6] == 0)
      report_error($sformatf("register clock stop checked %0d times at core edge 5 and %0d times at edge 6, both are needed",
                             stop_checks[5], stop_checks[6]));
    $display("csf_tb: last register clock edge at core edge 5 after both resets in %0d cases, at edge 6 in %0d",
             stop_checks[5], stop_checks[6]);

    // Each reset alone, released on both phases of the running register clock
    for (int k = 0; k < 4; k++) begin
      if (k < 2) begin
        reset_name = "rst_reg_n";
        rst_reg_n  = 1'b0;
      end else begin
        reset_name = "rst_core_n";
        rst_core_n = 1'b0;
      end
      wait_cycles(30);
      release_resets(k % 2, k >= 2, k < 2, release_cycle);
      first_read_after_release(release_cycle, 6, 1'b0, $sformatf("%s alone released on parity %0d", reset_name, k % 2));
      wait_cycles(20);
    end
    register_traffic("after each reset alone");

    $display("csf_tb: register clock edges on cycles of parity %0d, %0d, %0d, %0d after the four releases",
             parity[0], parity[1], parity[2], parity[3]);
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // The master withdraws the data valid in the cycle in which the port shows
  // ready, against the protocol, and then the address too. The port must take
  // no write without the data valid, so nothing changes and no response comes.
  task automatic write_data_withdrawn(logic [12:0] address, logic [31:0] data);
    int answers;

    while (write_busy)
      wait (!write_busy);
    write_busy = 1'b1;
    @(reg_post);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;

    @(reg_post);
    if (seen_awready !== 1'b1 || seen_wready !== 1'b1)
      report_error("awready and wready not raised one register cycle after both valids");
    data_withdrawn = 1'b1;
    s_axi_wvalid   = 1'b0;
    @(reg_post);
    s_axi_awvalid  = 1'b0;
    data_withdrawn = 1'b0;

    answers = 0;
    repeat (12) begin
      @(reg_pre);
      if (seen_bvalid === 1'b1)
        answers++;
    end
    if (answers != 0)
      report_error($sformatf("write to %h answered although its data valid was withdrawn", address));
    s_axi_bready = 1'b0;
    write_busy   = 1'b0;
  endtask

  // A coefficient write whose response is held by bready low, with the next
  // write offered on the channel from the cycle after the first was accepted
  task automatic write_behind_held_response(logic [12:0] first_address, logic [31:0] first_data,
                                            logic [12:0] second_address, logic [31:0] second_data);
    int waited;
    int held;
    bit taken;

    while (write_busy)
      wait (!write_busy);
    write_busy = 1'b1;
    @(reg_post);
    s_axi_awaddr  = first_address;
    s_axi_wdata   = first_data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;

    // First write
    taken  = 1'b0;
    waited = 0;
    while (!taken && waited < AXI_LIMIT) begin
      @(reg_pre);
      taken = seen_awready === 1'b1;
      @(reg_post);
      waited++;
    end
    if (!taken)
      report_error($sformatf("write to %h not accepted", first_address));
    s_axi_awaddr = second_address;
    s_axi_wdata  = second_data;

    // Its response held for eight register cycles, the second write waiting
    held   = 0;
    waited = 0;
    while (held < 8 && waited < AXI_LIMIT) begin
      @(reg_pre);
      if (seen_awready === 1'b1)
        report_error("second write accepted while the response of the first was held");
      if (seen_bvalid === 1'b1) begin
        held++;
        if (seen_bresp !== 2'(RESP_OKAY))
          report_error($sformatf("coefficient write to %h answered %b", first_address, seen_bresp));
      end
      @(reg_post);
      waited++;
    end
    if (held < 8)
      report_error($sformatf("coefficient write to %h accepted but never answered", first_address));
    s_axi_bready = 1'b1;

    // Second write, after the first response
    taken  = 1'b0;
    waited = 0;
    while (!taken && waited < AXI_LIMIT) begin
      @(reg_pre);
      taken = seen_awready === 1'b1;
      @(reg_post);
      waited++;
    end
    if (!taken)
      report_error($sformatf("write to %h behind a held response not accepted", second_address));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    taken         = 1'b0;
    waited        = 0;
    while (!taken && waited < AXI_LIMIT) begin
      @(reg_pre);
      taken = seen_bvalid === 1'b1;
      if (taken && seen_bresp !== 2'(RESP_OKAY))
        report_error($sformatf("write to %h behind a held response answered %b", second_address, seen_bresp));
      @(reg_post);
      waited++;
    end
    if (!taken)
      report_error($sformatf("write to %h behind a held response never answered", second_address));
    s_axi_bready = 1'b0;
    write_busy   = 1'b0;
  endtask

  task automatic run_registers();
    register_t   entry;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] bytes;
    logic [12:0] address [];
    logic [31:0] values [];
    logic [31:0] read_back [];
    int          response [];
    int          write_response;
    int          read_response;
    logic [12:0] unmapped [0:9];

    watchdog_cycles = 40000;
    load_sets();
    reset_block(20, -1);

    // Reset values
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      entry = register_entry(index);
      read_expect(entry.address, entry.reset_value, 32'hFFFF_FFFF, {register_name(index), " reset value"});
    end
    for (int set = 0; set < SETS; set++)
      read_expect(desc_address(set), 32'h0, 32'hFFFF_FFFF, $sformatf("DESC%0d reset value", set));

    // Access types
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      entry = register_entry(index);
      if (entry.access == ACCESS_RW) begin
        pattern = random_word() ^ 32'hA5A5_0F0F;
        if (entry.address == ADDR_CTRL)
          pattern[0] = 1'b0;
        reg_write(entry.address, pattern);
        read_expect(entry.address, pattern & entry.mask, 32'hFFFF_FFFF, {register_name(index), " read back"});
        reg_write(entry.address, entry.reset_value);
      end else if (entry.access == ACCESS_RO || entry.access == ACCESS_W1C) begin
        write_expect(entry.address, 32'hFFFE_FFFF, 4'hF, RESP_OKAY);
        read_expect(entry.address, entry.reset_value, 32'hFFFF_FFFF, {register_name(index), " read-only"});
      end else if (entry.access == ACCESS_WO) begin
        reg_write(entry.address, 32'h0000_0000);
        read_expect(entry.address, 32'h0, 32'hFFFF_FFFF, {register_name(index), " reads 0"});
      end
    end
    for (int set = 0; set < SETS; set++) begin
      reg_write(desc_address(set), 32'hFFFF_FEFC | 32'(set % 4));
      read_expect(desc_address(set), (32'hFFFF_FEFC | 32'(set % 4)) & DESC_MASK, 32'hFFFF_FFFF,
                  $sformatf("DESC%0d read back", set));
      reg_write(desc_address(set), 32'h0);
    end

    // Byte strobes
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      entry = register_entry(index);
      if (entry.access != ACCESS_RW)
        continue;
      old_value = entry.reset_value;
      for (int strobes = 1; strobes < 16; strobes++) begin
        pattern = random_word() ^ 32'h8000_0000;
        if (entry.address == ADDR_CTRL)
          pattern[0] = 1'b0;
        bytes    = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
        expected = ((old_value & ~bytes) | (pattern & bytes)) & entry.mask;
        write_expect(entry.address, pattern, 4'(strobes), RESP_OKAY);
        read_expect(entry.address, expected, 32'hFFFF_FFFF,
                    $sformatf("%s after a write with strobes %b", register_name(index), 4'(strobes)));
        old_value = expected;
      end
      reg_write(entry.address, entry.reset_value);
    end

    // Release and request through strobes
    write_expect(ADDR_SET_RELEASE, 32'hFFFF_FFFF, 4'b0010, RESP_OKAY);
    read_expect(ADDR_SET_OWNER, 32'h0000_00FF, 32'hFFFF_FFFF, "sets 8 to 15 released by the second byte");
    write_expect(ADDR_SET_REQUEST, 32'hFFFF_FFFF, 4'b0010, RESP_OKAY);
    read_expect(ADDR_SET_OWNER, 32'h0000_FFFF, 32'hFFFF_FFFF, "unused sets granted at once");
    read_expect(ADDR_SET_REQUEST, 32'h0, 32'hFFFF_FFFF, "no request pending");

    // Unaligned and unmapped addresses
    unmapped = '{13'h005, 13'h00E, 13'h1003, 13'h038, 13'h03C, 13'h048, 13'h07C, 13'h0C0, 13'h100, 13'hFFC};
    reg_write(ADDR_CTRL, 32'h0000_0350);
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], data, read_response);
      if (read_response != RESP_SLVERR || data !== 32'h0)
        report_error($sformatf("read of %h: %h %s, expected 0 SLVERR", unmapped[k], data, response_name(read_response)));
      write_expect(unmapped[k], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    read_expect(ADDR_CTRL, 32'h0000_0350, 32'hFFFF_FFFF, "CTRL unchanged by refused writes");
    read_expect(desc_address(0), 32'h0, 32'hFFFF_FFFF, "DESC0 unchanged by refused writes");

    // Coefficient window
    for (int column = 0; column < COLUMNS; column++) begin
      value = 32'hC0DE_0000 | 32'(column << 8) | 32'(column * 7);
      reg_write(coef_address(column, 11, 15 - column), value);
      read_expect(coef_address(column, 11, 15 - column), value, 32'hFFFF_FFFF, $sformatf("coefficient of column %0d", column));
      write_expect(coef_address(column, 11, 15 - column), ~value, 4'b0111, RESP_SLVERR);
      read_expect(coef_address(column, 11, 15 - column), value, 32'hFFFF_FFFF, "coefficient after a partial write");
    end
    reg_write(ADDR_SET_RELEASE, 32'h0800);
    write_expect(coef_address(1, 11, 14), 32'h0, 4'hF, RESP_SLVERR);
    write_expect(desc_address(11), 32'h100, 4'hF, RESP_SLVERR);
    read_expect(coef_address(1, 11, 14), 32'hC0DE_0107, 32'hFFFF_FFFF, "coefficient of a released set readable");
    reg_write(ADDR_SET_REQUEST, 32'h0800);
    read_expect(ADDR_SET_OWNER, 32'h0000_FFFF, 32'hFFFF_FFFF, "released unused set granted at once");

    // Read and write on one register in one cycle
    reg_write(ADDR_STROBE_TIMEOUT, 32'h0000_1111);
    fork
      axi_write(ADDR_STROBE_TIMEOUT, 32'h0000_2222, 4'hF, write_response);
      axi_read(ADDR_STROBE_TIMEOUT, data, read_response);
    join
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      report_error("read and write offered together not both answered OKAY");
    if (aw_accept_cycle == ar_accept_cycle) begin
      if (data !== 32'h0000_1111)
        report_error($sformatf("read accepted with a write to the same register returned %h, expected the old 00001111", data));
    end else begin
      $display("csf_tb: read and write offered together were accepted at cycles %0d and %0d",
               ar_accept_cycle, aw_accept_cycle);
    end
    read_expect(ADDR_STROBE_TIMEOUT, 32'h0000_2222, 32'hFFFF_FFFF, "STROBE_TIMEOUT after the write");

    // Valid first on either channel, held responses
    for (int lag = -2; lag <= 2; lag++) begin
      write_data_lag    = lag;
      write_ready_delay = (lag + 2) % 3;
      read_ready_delay  = (lag + 3) % 4;
      value = (random_word() & 32'h00FF_FFFF);
      reg_write(ADDR_STROBE_TIMEOUT, value);
      read_expect(ADDR_STROBE_TIMEOUT, value, 32'hFFFF_FFFF, $sformatf("write with data lag %0d", lag));
    end
    write_data_lag    = 0;
    write_ready_delay = 0;
    read_ready_delay  = 0;

    // Data valid withdrawn before the handshake
    reg_write(ADDR_STROBE_TIMEOUT, 32'h0000_3333);
    write_data_withdrawn(ADDR_STROBE_TIMEOUT, 32'h00AB_CDEF);
    read_expect(ADDR_STROBE_TIMEOUT, 32'h0000_3333, 32'hFFFF_FFFF, "STROBE_TIMEOUT after a withdrawn write");

    // Writes offered while a coefficient write response is held
    write_behind_held_response(coef_address(2, 13, 5), 32'h5A5A_0F0F, ADDR_CLASS_MAP1, 32'h7654_3210);
    read_expect(coef_address(2, 13, 5), 32'h5A5A_0F0F, 32'hFFFF_FFFF, "coefficient written behind a held response");
    read_expect(ADDR_CLASS_MAP1, 32'h7654_3210, 32'hFFFF_FFFF, "register written after the held response");
    write_behind_held_response(coef_address(3, 13, 9), 32'hA5A5_F0F0, coef_address(0, 13, 10), 32'h0F1E_2D3C);
    read_expect(coef_address(3, 13, 9), 32'hA5A5_F0F0, 32'hFFFF_FFFF, "first of two coefficient writes");
    read_expect(coef_address(0, 13, 10), 32'h0F1E_2D3C, 32'hFFFF_FFFF, "second of two coefficient writes");
    reg_write(ADDR_CLASS_MAP1, 32'h0);

    // Back-to-back transfers
    address = new[10];
    values  = new[10];
    address[0] = ADDR_CLASS_MAP0;
    address[1] = ADDR_CLASS_MAP1;
    for (int k = 2; k < 10; k++)
      address[k] = desc_address(k);
    for (int k = 0; k < 10; k++)
      values[k] = (k < 2) ? random_word() : 32'(k % 4) | 32'h100;
    axi_write_stream(address, values, response);
    foreach (response[k])
      if (response[k] != RESP_OKAY)
        report_error($sformatf("back-to-back write %0d: %s", k, response_name(response[k])));
    axi_read_stream(address, read_back, response);
    foreach (read_back[k])
      if (read_back[k] !== values[k] || response[k] != RESP_OKAY)
        report_error($sformatf("back-to-back read of %h: %h %s, expected %h", address[k], read_back[k],
                               response_name(response[k]), values[k]));

    // Back-to-back coefficient writes, one word in each column
    address = new[2 * COLUMNS];
    values  = new[2 * COLUMNS];
    for (int k = 0; k < 2 * COLUMNS; k++) begin
      address[k] = coef_address(k % COLUMNS, 14, 3 + k);
      values[k]  = random_word();
    end
    axi_write_stream(address, values, response);
    axi_read_stream(address, read_back, response);
    foreach (read_back[k])
      if (read_back[k] !== values[k] || response[k] != RESP_OKAY)
        report_error($sformatf("back-to-back coefficient read of %h: %h %s, expected %h", address[k], read_back[k],
                               response_name(response[k]), values[k]));

    // Quiet ports during each reset alone
    rst_reg_n = 1'b0;
    wait_cycles(30);
    rst_reg_n = 1'b1;
    read_expect(ADDR_CLASS_MAP0, 32'h0, 32'hFFFF_FFFF, "class table cleared by the register reset");
    reg_write(ADDR_STROBE_TIMEOUT, 32'h0000_0ABC);
    rst_core_n = 1'b0;
    wait_cycles(30);
    rst_core_n = 1'b1;
    read_expect(ADDR_STROBE_TIMEOUT, 32'h0000_0ABC, 32'hFFFF_FFFF, "register file kept through the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Band detectors
  // ---------------------------------------------------------------------------

  task automatic detector_epoch(string name, int tone);
    int     quiet;
    longint tone_min;
    longint tone_max;
    longint quiet_min;
    longint quiet_max;

    quiet = 1 - tone;
    load_case(name, 1);
    for (int k = 0; k < 6; k++)
      write_threshold(k, (k % 3 == 2) ? 0 : 64'h1FFF_FFFF);
    for (int c = 0; c < 16; c++)
      class_map[c] = (tone == 0) ? int'(c >= 4) : int'((c % 4) != 0);
    write_class_map();
    level_upper       = 0;
    level_lower       = 0;
    windows_done      = 0;
    class_frozen      = 1'b0;
    detector_tracking = 1'b1;
    input_enable      = 1'b1;
    start_first(0, 1'b0);
    watch_windows(1, "start");

    // The quiet detector flips around its median
    quiet_min = energy_minimum(quiet);
    quiet_max = energy_maximum(quiet);
    write_threshold(3 * quiet, (quiet_min + quiet_max) / 2);
    watch_windows(3, "quiet band around its threshold");

    // Level 1 on the blocker starts a switch
    tone_min = energy_minimum(tone);
    tone_max = energy_maximum(tone);
    next_window_middle();
    write_threshold(3 * tone, tone_min / 2);
    serve_switch(1, 3, 25, 1);
    watch_windows(2, "blocker at level 1");

    // Level 2 keeps the set
    next_window_middle();
    write_threshold(3 * tone + 1, tone_min / 2);
    watch_windows(2, "blocker at level 2");
    if (seen_switch_req === 1'b1)
      report_error("switch started by a class mapped to the active set");

    // Hysteresis holds level 2 above the energy, then lets it fall
    next_window_middle();
    write_threshold(3 * tone + 2, tone_max - tone_min + 64);
    write_threshold(3 * tone + 1, tone_max + 32);
    watch_windows(2, "level held by the hysteresis");
    next_window_middle();
    write_threshold(3 * tone + 2, 0);
    watch_windows(2, "level after the hysteresis is removed");
  endtask

  // Thresholds at the energy of the window in progress and one above it, so
  // that the level is 1 only if the energy is exact. The class is held on the
  // active set's class meanwhile, so that no switch starts.
  task automatic exact_windows(int count, string what);
    int          k;
    logic [31:0] held_ctrl;

    held_ctrl = ctrl_value;
    set_ctrl((ctrl_value & ~(32'hF << CTRL_CLASS_LSB)) | CTRL_OVERRIDE);
    write_threshold(2, 0);
    write_threshold(5, 0);
    repeat (count) begin
      next_window_middle();
      k = input_ptr / 128;
      if (k >= det_len) begin
        report_error($sformatf("%s: window %0d lies beyond the %0d windows of the case", what, k, det_len));
        break;
      end
      write_threshold(0, window_energy(k, 0));
      write_threshold(1, window_energy(k, 0) + 1);
      write_threshold(3, window_energy(k, 1));
      write_threshold(4, window_energy(k, 1) + 1);
      check_levels(what);
    end
    next_window_middle();
    check_levels(what);
    set_ctrl(held_ctrl);
  endtask

  task automatic run_detectors();
    watchdog_cycles = 90000;
    load_sets();
    reset_block(20, -1);
    program_sets(16'h0003);
    reg_write(ADDR_DET_CFG, 32'h0000_0006);
    reg_write(ADDR_SET_RELEASE, 32'h0003);
    set_shift(3);
    detector_epoch("blocker_upper", 0);

    // A frozen class holds the set while the blocker goes away
    next_window_middle();
    gl_gain_req  = 1'b1;
    frozen_class = expected_class();
    class_frozen = 1'b1;
    write_threshold(0, 64'h1FFF_FFFF);
    write_threshold(1, 64'h1FFF_FFFF);
    watch_windows(2, "class frozen by the gain loop");
    check_status(32'h0000_C000, 32'h0000_8000, "gain frozen without a switch request");
    next_window_middle();
    gl_gain_req  = 1'b0;
    class_frozen = 1'b0;
    serve_switch(0, 6, 14, 2);
    watch_windows(1, "class after the gain step");
    exact_windows(6, "thresholds at the exact energy, upper blocker");

    // Lower adjacent band
    detector_tracking = 1'b0;
    input_enable      = 1'b0;
    rst_core_n        = 1'b0;
    wait_cycles(20);
    rst_core_n = 1'b1;
    wait_cycles(20);
    end_epoch();
    start_epoch();
    read_expect(ADDR_DET_CFG, 32'h6, 32'hFFFF_FFFF, "DET_CFG kept through the core reset");
    reg_write(ADDR_SET_RELEASE, 32'h0003);
    detector_epoch("blocker_lower", 1);

    // Blocker gone, back to set 0
    next_window_middle();
    write_threshold(3, 64'h1FFF_FFFF);
    write_threshold(4, 64'h1FFF_FFFF);
    serve_switch(0, 1, 3, 0);
    watch_windows(1, "blocker gone");
    exact_windows(6, "thresholds at the exact energy, lower blocker");
    end_epoch();
    detector_tracking = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Gain-loop handshake races
  // ---------------------------------------------------------------------------

  task automatic run_gainloop();
    int  entry;
    bit  seen;

    watchdog_cycles = 40000;
    load_case("noise", 5);
    reset_block(20, -1);
    program_sets(16'h0023);
    reg_write(ADDR_SET_RELEASE, 32'h0023);
    input_enable = 1'b1;
    gain_random  = 1'b1;
    set_shift(2);
    start_first(0, 1'b1);

    // Acknowledge, gain request and strobe in one cycle
    request_switch(1);
    wait_request(1'b1, 3000, seen);
    gain_random = 1'b0;
    gl_gain_req = 1'b0;
    wait_cycles(3);
    gl_switch_ack = 1'b1;
    gl_gain_req   = 1'b1;
    strobe_pulse(1);
    entry = plan_add(KIND_CROSSFADE, 0, 1, 2, strobe_cycle);
    wait_request(1'b0, 400, seen);
    plan_request_fall[entry] = request_fall_cycle;
    gl_switch_ack = 1'b0;
    active_set    = 1;
    wait_cycles(10);
    gl_gain_req = 1'b0;
    gain_random = 1'b1;

    // A strobe before the acknowledge is not taken
    request_switch(0);
    wait_request(1'b1, 3000, seen);
    wait_cycles(4);
    strobe_pulse(2);
    wait_cycles(30);
    gl_switch_ack = 1'b1;
    wait_cycles(17);
    strobe_pulse(1);
    entry = plan_add(KIND_CROSSFADE, 1, 0, 2, strobe_cycle);
    wait_request(1'b0, 400, seen);
    plan_request_fall[entry] = request_fall_cycle;
    wait_cycles(2);
    gl_switch_ack = 1'b0;
    active_set    = 0;

    // Table changed before the request rises: the switch restarts
    request_switch(5);
    wait_cycles(40);
    strobe_pulse(1);
    request_switch(1);
    serve_switch(1, 5, 9, 3);

    // Table turned back to the active set before the request: the switch ends
    request_switch(5);
    wait_cycles(50);
    strobe_pulse(1);
    request_switch(1);
    expect_no_request(inputs_to_fill(5) * 4 + 200, "switch back to the active set");
    check_status(32'h0000_101F, 32'h0000_0011, "switch ended without a request");

    // Table changed after the request rose: this switch completes first
    request_switch(0);
    serve_switch_table_back(0, 5);
    serve_switch(5, 2, 7, 1);

    // Strobes with no switch waiting
    repeat (4) begin
      wait_cycles(random_range(20, 90));
      strobe_pulse(random_range(1, 4));
    end
    wait_outputs(12, 300);
    gain_random = 1'b0;
    gl_gain_req = 1'b0;
    wait_cycles(4);
    end_epoch();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  // Every run is a process of its own, so that the simulator's code for one
  // run stays apart from the others.
  bit run_go;
  bit run_done;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bw20") begin
      run_bw20();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "crossfade") begin
      run_crossfade();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "cut") begin
      run_cut();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "timeout") begin
      run_timeout();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ownership") begin
      run_ownership();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "phase") begin
      run_phase();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "detectors") begin
      run_detectors();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "gainloop") begin
      run_gainloop();
      run_done = 1'b1;
    end
  end

  initial begin
    rst_core_n         = 1'b0;
    rst_reg_n          = 1'b0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = 8'h00;
    in_valid           = 1'b0;
    in_i               = 14'h0;
    in_q               = 14'h0;
    s_axi_awvalid      = 1'b0;
    s_axi_awaddr       = 13'h0;
    s_axi_wvalid       = 1'b0;
    s_axi_wdata        = 32'h0;
    s_axi_wstrb        = 4'h0;
    s_axi_bready       = 1'b0;
    s_axi_arvalid      = 1'b0;
    s_axi_araddr       = 13'h0;
    s_axi_rready       = 1'b0;
    gl_switch_ack      = 1'b0;
    gl_gain_req        = 1'b0;
    sym_strobe         = 1'b0;

    watchdog_cycles    = 100000;
    error_count        = 0;
    random_state       = 32'h2545_F491;
    armed              = 1'b0;
    core_low_cycles    = 0;
    core_high_cycles   = 0;
    reg_low_cycles     = 0;
    reg_high_cycles    = 0;
    both_low_last      = 0;
    both_low_cycles    = 0;
    stop_first_cycle   = 0;
    stop_last_edge     = -1;
    stop_checks        = '{0, 0};
    reg_edges_in_reset = 0;
    reg_edge_parity    = -1;
    last_post          = 1'b0;
    last_phase         = 1'bx;
    write_pending      = 0;
    read_pending       = 0;
    hold_b             = 1'b0;
    hold_r             = 1'b0;
    rx_count           = 0;
    request_rise_count = 0;
    request_fall_count = 0;
    last_switch_req    = 1'b0;
    held_output        = 36'h0;
    input_enable       = 1'b0;
    input_spacing      = 4;
    input_wait         = 0;
    input_ptr          = 0;
    strobe_until       = 0;
    gain_random        = 1'b0;
    gain_until         = 0;
    core_reset_at      = -1;
    data_withdrawn     = 1'b0;
    write_data_lag     = 0;
    write_ready_delay  = 0;
    read_ready_delay   = 0;
    write_busy         = 1'b0;
    read_busy          = 1'b0;
    write_go           = 1'b0;
    read_go            = 1'b0;
    check_go           = 1'b0;
    reset_after_accept = -1;
    plan_count         = 0;
    epoch_rx_first     = 0;
    epoch_plan_first   = 0;
    active_set         = -1;
    ctrl_value         = 32'h0000_0400;
    detector_tracking  = 1'b0;
    for (int ratio = 0; ratio <= 8; ratio++)
      latency_of_ratio[ratio] = -1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", random_state));
    load_sets();
    $display("csf_tb: test %s", test_name);

    if (!(test_name inside {"workload", "bw20", "crossfade", "cut", "timeout", "ownership", "core_reset",
                            "reg_reset", "phase", "registers", "detectors", "gainloop"})) begin
      report_error({"unknown test ", test_name});
      finish_run();
    end
    run_go = 1'b1;
    wait (run_done);
    finish_run();
  end

endmodule
