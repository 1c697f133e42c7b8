// ------------------------------------------------------------------------------
// csf_crossfade.sv
// Crossfade between the paths and output register
// ------------------------------------------------------------------------------

module csf_crossfade (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        rst,

  input  logic        y0_valid,
  input  logic [15:0] y0_i,
  input  logic [15:0] y0_q,
  input  logic [3:0]  y0_set,
  input  logic        y1_valid,
  input  logic [15:0] y1_i,
  input  logic [15:0] y1_q,
  input  logic [3:0]  y1_set,

  input  logic        active_path,
  input  logic        output_enable,
  input  logic        fade_armed,
  input  logic        cut_armed,
  input  logic [3:0]  xfade_shift,
  output logic        switch_done,
  output logic        busy,

  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [3:0]  out_set
);

  // ------------------------------------------------------------------------------
  // Selection
  // ------------------------------------------------------------------------------

  // The controller takes one cycle to exchange the roles after switch_done,
  // so the exchange is applied here already in that cycle.
  logic        path;
  logic        running;
  logic        fade_enable;
  logic        cut_enable;

  assign path        = active_path ^ switch_done;
  assign running     = output_enable | switch_done;
  assign fade_enable = fade_armed & ~switch_done;
  assign cut_enable  = cut_armed & ~switch_done;

  logic        active_valid;
  logic [15:0] active_i;
  logic [15:0] active_q;
  logic [3:0]  active_set;
  logic        incoming_valid;
  logic [15:0] incoming_i;
  logic [15:0] incoming_q;
  logic [3:0]  incoming_set;

  assign active_valid   = path ? y1_valid : y0_valid;
  assign active_i       = path ? y1_i     : y0_i;
  assign active_q       = path ? y1_q     : y0_q;
  assign active_set     = path ? y1_set   : y0_set;
  assign incoming_valid = path ? y0_valid : y1_valid;
  assign incoming_i     = path ? y0_i     : y1_i;
  assign incoming_q     = path ? y0_q     : y1_q;
  assign incoming_set   = path ? y0_set   : y1_set;

  logic take_cut;
  logic take_fade;
  logic take_active;

  assign take_cut    = cut_enable & incoming_valid;
  assign take_fade   = fade_enable & active_valid;
  assign take_active = running & active_valid & ~fade_enable & ~take_cut;

  // ------------------------------------------------------------------------------
  // Ramp weight
  // ------------------------------------------------------------------------------

  logic [8:0] ramp_weight;
  logic [8:0] ramp_step;
  logic [8:0] start_step;
  logic [8:0] step;
  logic [8:0] weight;
  logic       ramp_last;

  always_comb begin
    if (xfade_shift[3]) begin
      start_step = 9'd1;
    end else begin
      start_step = 9'd256 >> xfade_shift[2:0];
    end
  end

  assign step      = (ramp_weight == 9'd0) ? start_step : ramp_step;
  assign weight    = ramp_weight + step;
  assign ramp_last = weight[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      ramp_weight <= 9'd0;
      ramp_step   <= 9'd0;
    end else if (take_fade) begin
      ramp_step <= step;
      if (ramp_last) begin
        ramp_weight <= 9'd0;
      end else begin
        ramp_weight <= weight;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Ramp pipeline
  // ------------------------------------------------------------------------------

  logic               select_valid;
  logic signed [15:0] select_a_i;
  logic signed [15:0] select_a_q;
  logic signed [15:0] select_b_i;
  logic signed [15:0] select_b_q;
  logic [8:0]         select_weight;
  logic [3:0]         select_set;

  // Stage 1: operands, with weight 0 outside a ramp
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid  <= 1'b0;
      switch_done   <= 1'b0;
      select_a_i    <= 16'sd0;
      select_a_q    <= 16'sd0;
      select_b_i    <= 16'sd0;
      select_b_q    <= 16'sd0;
      select_weight <= 9'd0;
      select_set    <= 4'd0;
    end else begin
      select_valid <= take_cut | take_fade | take_active;
      switch_done  <= take_cut | (take_fade & ramp_last);
      if (take_cut) begin
        select_a_i    <= incoming_i;
        select_a_q    <= incoming_q;
        select_weight <= 9'd0;
        select_set    <= incoming_set;
      end else if (take_fade) begin
        select_a_i    <= active_i;
        select_a_q    <= active_q;
        select_b_i    <= incoming_i;
        select_b_q    <= incoming_q;
        select_weight <= weight;
        select_set    <= weight[8] | weight[7] ? incoming_set : active_set;
      end else if (take_active) begin
        select_a_i    <= active_i;
        select_a_q    <= active_q;
        select_weight <= 9'd0;
        select_set    <= active_set;
      end
    end
  end

  logic               difference_valid;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] difference_a_i;
  logic signed [15:0] difference_a_q;
  logic [8:0]         difference_weight;
  logic [3:0]         difference_set;

  // Stage 2: b - a
  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid  <= 1'b0;
      difference_i      <= 17'sd0;
      difference_q      <= 17'sd0;
      difference_a_i    <= 16'sd0;
      difference_a_q    <= 16'sd0;
      difference_weight <= 9'd0;
      difference_set    <= 4'd0;
    end else begin
      difference_valid <= select_valid;
      if (select_valid) begin
        difference_i      <= 17'(select_b_i) - 17'(select_a_i);
        difference_q      <= 17'(select_b_q) - 17'(select_a_q);
        difference_a_i    <= select_a_i;
        difference_a_q    <= select_a_q;
        difference_weight <= select_weight;
        difference_set    <= select_set;
      end
    end
  end

  logic               product_valid;
  logic signed [21:0] product_low_i;
  logic signed [21:0] product_low_q;
  logic signed [22:0] product_high_i;
  logic signed [22:0] product_high_q;
  logic signed [15:0] product_a_i;
  logic signed [15:0] product_a_q;
  logic [3:0]         product_set;

  // Stage 3: (b - a) times the low and high parts of w
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid  <= 1'b0;
      product_low_i  <= 22'sd0;
      product_low_q  <= 22'sd0;
      product_high_i <= 23'sd0;
      product_high_q <= 23'sd0;
      product_a_i    <= 16'sd0;
      product_a_q    <= 16'sd0;
      product_set    <= 4'd0;
    end else begin
      product_valid <= difference_valid;
      if (difference_valid) begin
        product_low_i  <= difference_i * $signed({1'b0, difference_weight[3:0]});
        product_low_q  <= difference_q * $signed({1'b0, difference_weight[3:0]});
        product_high_i <= difference_i * $signed({1'b0, difference_weight[8:4]});
        product_high_q <= difference_q * $signed({1'b0, difference_weight[8:4]});
        product_a_i    <= difference_a_i;
        product_a_q    <= difference_a_q;
        product_set    <= difference_set;
      end
    end
  end

  // Stage 4: floor((256 a + (b - a) w) / 256), which lies between a and b, so
  // the sum is kept modulo 2^24
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;
  logic               sum_valid;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic [3:0]         sum_set;

  assign scaled_i = (24'(product_a_i) <<< 8) + (24'(product_high_i) <<< 4) + 24'(product_low_i);
  assign scaled_q = (24'(product_a_q) <<< 8) + (24'(product_high_q) <<< 4) + 24'(product_low_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_i     <= 16'sd0;
      sum_q     <= 16'sd0;
      sum_set   <= 4'd0;
    end else begin
      sum_valid <= product_valid;
      if (product_valid) begin
        sum_i   <= 16'(scaled_i >>> 8);
        sum_q   <= 16'(scaled_q >>> 8);
        sum_set <= product_set;
      end
    end
  end

  assign busy = select_valid | difference_valid | product_valid | sum_valid | switch_done;

  // ------------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_i     <= 16'd0;
      out_q     <= 16'd0;
      out_set   <= 4'd0;
    end else begin
      out_valid <= sum_valid;
      if (sum_valid) begin
        out_i   <= sum_i;
        out_q   <= sum_q;
        out_set <= sum_set;
      end
    end
  end

endmodule
