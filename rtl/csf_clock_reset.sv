// ------------------------------------------------------------------------------
// csf_clock_reset.sv
// Root clock gates, register clock and resets
// ------------------------------------------------------------------------------

module csf_clock_reset (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       sample_valid,
  input  logic       cascade_busy,
  input  logic [3:0] stream_valid,
  input  logic [1:0] path0_ratio,
  input  logic [1:0] path1_ratio,
  input  logic [1:0] path_load,
  input  logic [1:0] path_busy,
  input  logic [1:0] coef_req,
  input  logic [1:0] y_valid,
  input  logic       crossfade_busy,

  output logic       clk_reg,
  output logic       clk_path0,
  output logic       clk_path1,
  output logic       clk_cascade,
  output logic       clk_crossfade,
  output logic       core_reset,
  output logic       reg_reset,
  output logic       reg_edge,
  output logic       reg_clk_phase
);

  // ------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------

  logic core_sync_n;
  logic reg_sync_n;
  logic core_source;
  logic reg_source;
  logic core_retime;
  logic core_request;
  logic reg_retime;
  logic reg_request;
  logic restart_wait;

  csf_reset_sync u_sync_core (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .sync_n (core_sync_n)
  );

  csf_reset_sync u_sync_reg (
    .clk    (clk_core),
    .rst_n  (rst_reg_n),
    .sync_n (reg_sync_n)
  );

  // Scan takes the reset ports directly, ahead of the retiming flops
  assign core_source = test_mode ? ~rst_core_n : ~core_sync_n;
  assign reg_source  = test_mode ? ~rst_reg_n  : ~reg_sync_n;

  always_ff @(posedge clk_core) begin
    core_retime  <= core_source;
    core_request <= core_retime;
    reg_retime   <= reg_source;
    reg_request  <= reg_retime;
  end

  // After a stop of the register clock the core is held in reset until the
  // first register clock edge of the restart, which resets the register port.
  // From an unknown start the port gets no clean edge before the stop, and the
  // core would otherwise take its unknown events and settings.
  assign core_reset = core_request | restart_wait;

  // ------------------------------------------------------------------------------
  // Register clock enable
  // ------------------------------------------------------------------------------

  logic       both_reset;
  logic [2:0] both_history;
  logic       clock_hold;
  logic       reg_toggle;
  logic [1:0] restart_edges;
  logic       restart_done;

  assign both_reset = core_request & reg_request;

  // The register clock stops only after both resets have been asserted
  // together for four cycles, so that the register port has seen its reset.
  always_ff @(posedge clk_core) begin
    both_history <= {both_history[1:0], both_reset};
  end

  assign clock_hold = both_reset & (&both_history);

  always_ff @(posedge clk_core) begin
    if (clock_hold) begin
      reg_toggle <= 1'b0;
    end else begin
      reg_toggle <= ~reg_toggle;
    end
  end

  assign reg_edge = reg_toggle;

  // Register clock edges since the last stop
  always_ff @(posedge clk_core) begin
    if (clock_hold) begin
      restart_edges <= 2'd0;
    end else if (reg_toggle && !restart_done) begin
      restart_edges <= restart_edges + 2'd1;
    end
  end

  assign restart_done = (restart_edges == 2'd2);
  assign restart_wait = (restart_edges == 2'd0);

  // Register reset, held for two register clock edges after a restart
  always_ff @(posedge clk_core) begin
    reg_reset <= reg_request | (reg_reset & ~restart_done);
  end

  // ------------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------------

  logic path0_enable;
  logic path1_enable;
  logic cascade_enable;
  logic crossfade_enable;

  assign path0_enable     = stream_valid[path0_ratio] | path_load[0] | path_busy[0] | coef_req[0] | core_reset;
  assign path1_enable     = stream_valid[path1_ratio] | path_load[1] | path_busy[1] | coef_req[1] | core_reset;
  assign cascade_enable   = sample_valid | cascade_busy | core_reset;
  assign crossfade_enable = (|y_valid) | crossfade_busy | core_reset;

  csf_clock_gate u_gate_reg (
    .clk       (clk_core),
    .enable    (reg_toggle),
    .scan_en   (scan_en),
    .gated_clk (clk_reg)
  );

  csf_clock_gate u_gate_path0 (
    .clk       (clk_core),
    .enable    (path0_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_path0)
  );

  csf_clock_gate u_gate_path1 (
    .clk       (clk_core),
    .enable    (path1_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_path1)
  );

  csf_clock_gate u_gate_cascade (
    .clk       (clk_core),
    .enable    (cascade_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_cascade)
  );

  csf_clock_gate u_gate_crossfade (
    .clk       (clk_core),
    .enable    (crossfade_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_crossfade)
  );

  // ------------------------------------------------------------------------------
  // Register clock phase
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (!restart_done) begin
      reg_clk_phase <= 1'b0;
    end else begin
      reg_clk_phase <= ~reg_clk_phase;
    end
  end

endmodule
