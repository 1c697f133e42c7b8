// ------------------------------------------------------------------------------
// csf.sv
// Pulsatilla-CSF channel selection filter top
// ------------------------------------------------------------------------------

module csf #(
  parameter int COLUMNS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [3:0]  out_set,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [12:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        reg_clk_phase,
  output logic        gl_switch_req,
  input  logic        gl_switch_ack,
  input  logic        gl_gain_req,
  output logic        gl_gain_ack,
  input  logic        sym_strobe
);

  // The chains are stitched after placement
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------------

  logic             clk_reg;
  logic             clk_path0;
  logic             clk_path1;
  logic             clk_cascade;
  logic             clk_crossfade;
  logic             core_reset;
  logic             reg_reset;
  logic             reg_edge;

  logic             sample_valid;
  logic [13:0]      sample_i;
  logic [13:0]      sample_q;
  logic [3:0]       stream_valid;
  logic [3:0][13:0] stream_i;
  logic [3:0][13:0] stream_q;
  logic [3:0]       stream_odd;
  logic             cascade_busy;

  logic [1:0]       path_load;
  logic [1:0]       load_ratio;
  logic [3:0]       load_set;
  logic [1:0]       path0_ratio;
  logic [1:0]       path1_ratio;
  logic [1:0]       history_full;
  logic [1:0]       path_busy;
  logic [1:0]       y_valid;
  logic [15:0]      y0_i;
  logic [15:0]      y0_q;
  logic [3:0]       y0_set;
  logic [15:0]      y1_i;
  logic [15:0]      y1_q;
  logic [3:0]       y1_set;

  logic [1:0]       coef_req;
  logic             coef_write;
  logic [1:0]       coef_column;
  logic [7:0]       coef_addr;
  logic [31:0]      coef_wdata;
  logic [1:0]       coef_done;
  logic [31:0]      coef_rdata;
  logic [31:0]      coef_rdata_copy;

  logic             active_path;
  logic             output_enable;
  logic             fade_armed;
  logic             cut_armed;
  logic             switch_done;
  logic             crossfade_busy;

  csf_clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .cascade_busy   (cascade_busy),
    .stream_valid   (stream_valid),
    .path0_ratio    (path0_ratio),
    .path1_ratio    (path1_ratio),
    .path_load      (path_load),
    .path_busy      (path_busy),
    .coef_req       (coef_req),
    .y_valid        (y_valid),
    .crossfade_busy (crossfade_busy),
    .clk_reg        (clk_reg),
    .clk_path0      (clk_path0),
    .clk_path1      (clk_path1),
    .clk_cascade    (clk_cascade),
    .clk_crossfade  (clk_crossfade),
    .core_reset     (core_reset),
    .reg_reset      (reg_reset),
    .reg_edge       (reg_edge),
    .reg_clk_phase  (reg_clk_phase)
  );

  // ------------------------------------------------------------------------------
  // Input port registers
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
      sample_i     <= 14'd0;
      sample_q     <= 14'd0;
    end else begin
      sample_valid <= in_valid;
      if (in_valid) begin
        sample_i <= in_i;
        sample_q <= in_q;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Cascade and detectors
  // ------------------------------------------------------------------------------

  csf_hb_cascade u_cascade (
    .clk          (clk_cascade),
    .rst          (core_reset),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .stream_valid (stream_valid),
    .stream_i     (stream_i),
    .stream_q     (stream_q),
    .stream_odd   (stream_odd),
    .busy         (cascade_busy)
  );

  logic             enable;
  logic             class_override;
  logic [3:0]       class_value;
  logic [3:0]       xfade_shift;
  logic [23:0]      strobe_timeout;
  logic [3:0]       det_window;
  logic [1:0]       det_ratio;
  logic [28:0]      upper_threshold1;
  logic [28:0]      upper_threshold2;
  logic [28:0]      upper_hysteresis;
  logic [28:0]      lower_threshold1;
  logic [28:0]      lower_threshold2;
  logic [28:0]      lower_hysteresis;
  logic [15:0][3:0] class_map;
  logic [15:0][1:0] desc_ratio;
  logic [15:0]      desc_valid;
  logic [1:0]       upper_level;
  logic [1:0]       lower_level;

  csf_band_detector #(
    .LOWER_BAND (1'b0)
  ) u_detector_upper (
    .clk          (clk_core),
    .rst          (core_reset),
    .stream_valid (stream_valid),
    .stream_i     (stream_i),
    .stream_q     (stream_q),
    .stream_odd   (stream_odd),
    .ratio        (det_ratio),
    .window       (det_window),
    .threshold1   (upper_threshold1),
    .threshold2   (upper_threshold2),
    .hysteresis   (upper_hysteresis),
    .level        (upper_level)
  );

  csf_band_detector #(
    .LOWER_BAND (1'b1)
  ) u_detector_lower (
    .clk          (clk_core),
    .rst          (core_reset),
    .stream_valid (stream_valid),
    .stream_i     (stream_i),
    .stream_q     (stream_q),
    .stream_odd   (stream_odd),
    .ratio        (det_ratio),
    .window       (det_window),
    .threshold1   (lower_threshold1),
    .threshold2   (lower_threshold2),
    .hysteresis   (lower_hysteresis),
    .level        (lower_level)
  );

  // ------------------------------------------------------------------------------
  // Controller
  // ------------------------------------------------------------------------------

  logic [15:0]      owner_request;
  logic [15:0]      owner_release;
  logic             timeout_clear;
  logic [15:0]      set_owner;
  logic [15:0]      set_pending;
  logic [31:0]      status;

  csf_controller u_controller (
    .clk            (clk_core),
    .rst            (core_reset),
    .gl_switch_ack  (gl_switch_ack),
    .gl_gain_req    (gl_gain_req),
    .sym_strobe     (sym_strobe),
    .gl_switch_req  (gl_switch_req),
    .gl_gain_ack    (gl_gain_ack),
    .enable         (enable),
    .class_override (class_override),
    .class_value    (class_value),
    .class_map      (class_map),
    .desc_ratio     (desc_ratio),
    .desc_valid     (desc_valid),
    .strobe_timeout (strobe_timeout),
    .owner_request  (owner_request),
    .owner_release  (owner_release),
    .timeout_clear  (timeout_clear),
    .set_owner      (set_owner),
    .set_pending    (set_pending),
    .upper_level    (upper_level),
    .lower_level    (lower_level),
    .path_load      (path_load),
    .load_ratio     (load_ratio),
    .load_set       (load_set),
    .path0_ratio    (path0_ratio),
    .path1_ratio    (path1_ratio),
    .history_full   (history_full),
    .active_path    (active_path),
    .output_enable  (output_enable),
    .fade_armed     (fade_armed),
    .cut_armed      (cut_armed),
    .switch_done    (switch_done),
    .status         (status)
  );

  // ------------------------------------------------------------------------------
  // Filter paths
  // ------------------------------------------------------------------------------

  csf_filter_path #(
    .COLUMNS (COLUMNS)
  ) u_path0 (
    .clk          (clk_path0),
    .rst          (core_reset),
    .load         (path_load[0]),
    .load_ratio   (load_ratio),
    .load_set     (load_set),
    .stream_valid (stream_valid),
    .stream_i     (stream_i),
    .stream_q     (stream_q),
    .stream_odd   (stream_odd),
    .history_full (history_full[0]),
    .y_valid      (y_valid[0]),
    .y_i          (y0_i),
    .y_q          (y0_q),
    .y_set        (y0_set),
    .busy         (path_busy[0]),
    .coef_req     (coef_req[0]),
    .coef_write   (coef_write),
    .coef_column  (coef_column),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_done    (coef_done[0]),
    .coef_rdata   (coef_rdata)
  );

  // Coefficient reads come from the copy of path 0
  csf_filter_path #(
    .COLUMNS (COLUMNS)
  ) u_path1 (
    .clk          (clk_path1),
    .rst          (core_reset),
    .load         (path_load[1]),
    .load_ratio   (load_ratio),
    .load_set     (load_set),
    .stream_valid (stream_valid),
    .stream_i     (stream_i),
    .stream_q     (stream_q),
    .stream_odd   (stream_odd),
    .history_full (history_full[1]),
    .y_valid      (y_valid[1]),
    .y_i          (y1_i),
    .y_q          (y1_q),
    .y_set        (y1_set),
    .busy         (path_busy[1]),
    .coef_req     (coef_req[1]),
    .coef_write   (coef_write),
    .coef_column  (coef_column),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_done    (coef_done[1]),
    .coef_rdata   (coef_rdata_copy)
  );

  // ------------------------------------------------------------------------------
  // Crossfade and output
  // ------------------------------------------------------------------------------

  csf_crossfade u_crossfade (
    .clk           (clk_crossfade),
    .clk_core      (clk_core),
    .rst           (core_reset),
    .y0_valid      (y_valid[0]),
    .y0_i          (y0_i),
    .y0_q          (y0_q),
    .y0_set        (y0_set),
    .y1_valid      (y_valid[1]),
    .y1_i          (y1_i),
    .y1_q          (y1_q),
    .y1_set        (y1_set),
    .active_path   (active_path),
    .output_enable (output_enable),
    .fade_armed    (fade_armed),
    .cut_armed     (cut_armed),
    .xfade_shift   (xfade_shift),
    .switch_done   (switch_done),
    .busy          (crossfade_busy),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_set       (out_set)
  );

  // ------------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------------

  csf_regs #(
    .COLUMNS (COLUMNS)
  ) u_regs (
    .clk              (clk_reg),
    .rst              (reg_reset),
    .scan_en          (scan_en),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .reg_edge         (reg_edge),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .enable           (enable),
    .class_override   (class_override),
    .class_value      (class_value),
    .xfade_shift      (xfade_shift),
    .strobe_timeout   (strobe_timeout),
    .det_window       (det_window),
    .det_ratio        (det_ratio),
    .upper_threshold1 (upper_threshold1),
    .upper_threshold2 (upper_threshold2),
    .upper_hysteresis (upper_hysteresis),
    .lower_threshold1 (lower_threshold1),
    .lower_threshold2 (lower_threshold2),
    .lower_hysteresis (lower_hysteresis),
    .class_map        (class_map),
    .desc_ratio       (desc_ratio),
    .desc_valid       (desc_valid),
    .status           (status),
    .set_owner        (set_owner),
    .set_pending      (set_pending),
    .owner_request    (owner_request),
    .owner_release    (owner_release),
    .timeout_clear    (timeout_clear),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_column      (coef_column),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata)
  );

  // ------------------------------------------------------------------------------
  // Architecture-fixed timing
  // ------------------------------------------------------------------------------

  // Two full paths at one ratio run one schedule, so their outputs come in the
  // same cycle.
  assert property (@(posedge clk_core) disable iff (core_reset)
    (history_full == 2'b11 && path0_ratio == path1_ratio) |-> (y_valid[0] == y_valid[1]));

  // An output of the active path reaches the port within seven cycles. The
  // check looks back from the seventh cycle, and a core reset in between
  // empties the pipeline, so it then holds nothing.
  assert property (@(posedge clk_core) disable iff (core_reset)
    ($past(output_enable && y_valid[active_path] && !core_reset, 7)
     && !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3)
     && !$past(core_reset, 4) && !$past(core_reset, 5) && !$past(core_reset, 6))
    |-> (out_valid || $past(out_valid, 1) || $past(out_valid, 2) || $past(out_valid, 3)
         || $past(out_valid, 4) || $past(out_valid, 5) || $past(out_valid, 6)));

endmodule
