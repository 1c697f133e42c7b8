// ------------------------------------------------------------------------------
// csf_band_detector.sv
// Adjacent-band power detector with hysteresis
// ------------------------------------------------------------------------------

module csf_band_detector #(
  parameter bit LOWER_BAND = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       stream_valid,
  input  logic [3:0][13:0] stream_i,
  input  logic [3:0][13:0] stream_q,
  input  logic [3:0]       stream_odd,

  input  logic [1:0]       ratio,
  input  logic [3:0]       window,
  input  logic [28:0]      threshold1,
  input  logic [28:0]      threshold2,
  input  logic [28:0]      hysteresis,

  output logic [1:0]       level
);

  // ------------------------------------------------------------------------------
  // Configuration change
  // ------------------------------------------------------------------------------

  // A new ratio or window restarts the window count at the next output, and a
  // power that arrives in the cycle of the change is dropped.
  logic [1:0] ratio_q;
  logic [3:0] window_q;
  logic       restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      ratio_q  <= 2'd0;
      window_q <= 4'd8;
    end else begin
      ratio_q  <= ratio;
      window_q <= window;
    end
  end

  assign restart = rst | (ratio != ratio_q) | (window != window_q);

  // ------------------------------------------------------------------------------
  // Stream selection
  // ------------------------------------------------------------------------------

  // Sample index modulo 4 of each stream, counted from the core reset
  logic [3:0] pair_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_parity <= 4'd0;
    end else begin
      pair_parity <= pair_parity ^ (stream_valid & stream_odd);
    end
  end

  logic               select_valid;
  logic signed [13:0] select_i;
  logic signed [13:0] select_q;
  logic [1:0]         select_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_i     <= 14'sd0;
      select_q     <= 14'sd0;
      select_phase <= 2'd0;
    end else begin
      select_valid <= stream_valid[ratio];
      if (stream_valid[ratio]) begin
        select_i     <= stream_i[ratio];
        select_q     <= stream_q[ratio];
        select_phase <= {pair_parity[ratio], stream_odd[ratio]};
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Quarter-rate shift
  // ------------------------------------------------------------------------------

  // The lower band turns the other way, which swaps phases 1 and 3
  logic [1:0]         turn;
  logic signed [14:0] wide_i;
  logic signed [14:0] wide_q;
  logic               shift_valid;
  logic               shift_odd;
  logic signed [14:0] shift_i;
  logic signed [14:0] shift_q;

  assign turn   = LOWER_BAND ? {select_phase[1] ^ select_phase[0], select_phase[0]} : select_phase;
  assign wide_i = 15'(select_i);
  assign wide_q = 15'(select_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_odd   <= 1'b0;
      shift_i     <= 15'sd0;
      shift_q     <= 15'sd0;
    end else begin
      shift_valid <= select_valid;
      if (select_valid) begin
        shift_odd <= select_phase[0];
        case (turn)
          2'd0: begin
            shift_i <= wide_i;
            shift_q <= wide_q;
          end
          2'd1: begin
            shift_i <= wide_q;
            shift_q <= -wide_i;
          end
          2'd2: begin
            shift_i <= -wide_i;
            shift_q <= -wide_q;
          end
          default: begin
            shift_i <= -wide_q;
            shift_q <= wide_i;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Decimating filter [1 3 3 1] / 8
  // ------------------------------------------------------------------------------

  logic signed [14:0] delay1_i;
  logic signed [14:0] delay1_q;
  logic signed [14:0] delay2_i;
  logic signed [14:0] delay2_q;
  logic signed [14:0] delay3_i;
  logic signed [14:0] delay3_q;
  logic               pair_valid;
  logic signed [15:0] outer_i;
  logic signed [15:0] outer_q;
  logic signed [15:0] inner_i;
  logic signed [15:0] inner_q;

  // Pair sums, taken when an odd sample completes u[2m+1] .. u[2m-2]
  always_ff @(posedge clk) begin
    if (rst) begin
      delay1_i   <= 15'sd0;
      delay1_q   <= 15'sd0;
      delay2_i   <= 15'sd0;
      delay2_q   <= 15'sd0;
      delay3_i   <= 15'sd0;
      delay3_q   <= 15'sd0;
      pair_valid <= 1'b0;
      outer_i    <= 16'sd0;
      outer_q    <= 16'sd0;
      inner_i    <= 16'sd0;
      inner_q    <= 16'sd0;
    end else begin
      pair_valid <= shift_valid & shift_odd;
      if (shift_valid) begin
        delay1_i <= shift_i;
        delay1_q <= shift_q;
        delay2_i <= delay1_i;
        delay2_q <= delay1_q;
        delay3_i <= delay2_i;
        delay3_q <= delay2_q;
      end
      if (shift_valid && shift_odd) begin
        outer_i <= 16'(shift_i) + 16'(delay3_i);
        outer_q <= 16'(shift_q) + 16'(delay3_q);
        inner_i <= 16'(delay1_i) + 16'(delay2_i);
        inner_q <= 16'(delay1_q) + 16'(delay2_q);
      end
    end
  end

  logic signed [17:0] total_i;
  logic signed [17:0] total_q;
  logic               filter_valid;
  logic signed [14:0] filter_i;
  logic signed [14:0] filter_q;

  assign total_i = 18'(outer_i) + 18'(inner_i) + (18'(inner_i) <<< 1);
  assign total_q = 18'(outer_q) + 18'(inner_q) + (18'(inner_q) <<< 1);

  // v = floor(total / 8), within [-8192, 8192]
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_valid <= 1'b0;
      filter_i     <= 15'sd0;
      filter_q     <= 15'sd0;
    end else begin
      filter_valid <= pair_valid;
      if (pair_valid) begin
        filter_i <= 15'(total_i >>> 3);
        filter_q <= 15'(total_q >>> 3);
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Power
  // ------------------------------------------------------------------------------

  logic        magnitude_valid;
  logic [13:0] magnitude_i;
  logic [13:0] magnitude_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      magnitude_i     <= 14'd0;
      magnitude_q     <= 14'd0;
    end else begin
      magnitude_valid <= filter_valid;
      if (filter_valid) begin
        magnitude_i <= 14'(filter_i[14] ? -filter_i : filter_i);
        magnitude_q <= 14'(filter_q[14] ? -filter_q : filter_q);
      end
    end
  end

  // Each square is split at bit 7 into three 7x7 products, so that no full
  // multiplier sits in one cycle. The low square is below 2^14 and needs no
  // adder to join the high one.
  logic [6:0]  high_i;
  logic [6:0]  high_q;
  logic [6:0]  low_i;
  logic [6:0]  low_q;
  logic        partial_valid;
  logic [13:0] high_high_i;
  logic [13:0] high_high_q;
  logic [13:0] high_low_i;
  logic [13:0] high_low_q;
  logic [13:0] low_low_i;
  logic [13:0] low_low_q;

  assign high_i = magnitude_i[13:7];
  assign high_q = magnitude_q[13:7];
  assign low_i  = magnitude_i[6:0];
  assign low_q  = magnitude_q[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      high_high_i   <= 14'd0;
      high_high_q   <= 14'd0;
      high_low_i    <= 14'd0;
      high_low_q    <= 14'd0;
      low_low_i     <= 14'd0;
      low_low_q     <= 14'd0;
    end else begin
      partial_valid <= magnitude_valid;
      if (magnitude_valid) begin
        high_high_i <= high_i * high_i;
        high_high_q <= high_q * high_q;
        high_low_i  <= high_i * low_i;
        high_low_q  <= high_q * low_q;
        low_low_i   <= low_i * low_i;
        low_low_q   <= low_q * low_q;
      end
    end
  end

  logic        square_valid;
  logic [28:0] square_i;
  logic [28:0] square_q;
  logic        power_valid;
  logic [28:0] power;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_i     <= 29'd0;
      square_q     <= 29'd0;
      power_valid  <= 1'b0;
      power        <= 29'd0;
    end else begin
      square_valid <= partial_valid;
      if (partial_valid) begin
        square_i <= {1'b0, high_high_i, low_low_i} + {7'd0, high_low_i, 8'd0};
        square_q <= {1'b0, high_high_q, low_low_q} + {7'd0, high_low_q, 8'd0};
      end
      power_valid <= square_valid;
      if (square_valid) begin
        power <= square_i + square_q;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------------------

  logic [43:0] window_total;
  logic [43:0] window_sum;
  logic [14:0] window_count;
  logic [14:0] window_last;
  logic        window_end;
  logic        window_valid;

  assign window_total = window_sum + 44'(power);
  assign window_last  = 15'((16'd1 << window) - 16'd1);
  assign window_end   = (window_count == window_last);

  logic [43:0] window_result;

  always_ff @(posedge clk) begin
    if (restart) begin
      window_sum   <= 44'd0;
      window_count <= 15'd0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= power_valid & window_end;
      if (power_valid) begin
        if (window_end) begin
          window_sum   <= 44'd0;
          window_count <= 15'd0;
        end else begin
          window_sum   <= window_total;
          window_count <= window_count + 15'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_result <= 44'd0;
    end else if (power_valid && window_end) begin
      window_result <= window_total;
    end
  end

  // ------------------------------------------------------------------------------
  // Energy and level
  // ------------------------------------------------------------------------------

  logic        energy_valid;
  logic [28:0] energy;
  logic        margin_valid;
  logic [28:0] margin_energy;
  logic [29:0] margin_raised;

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_valid  <= 1'b0;
      energy        <= 29'd0;
      margin_valid  <= 1'b0;
      margin_energy <= 29'd0;
      margin_raised <= 30'd0;
    end else begin
      energy_valid <= window_valid & ~restart;
      if (window_valid) begin
        energy <= 29'(window_result >> window);
      end
      margin_valid <= energy_valid;
      if (energy_valid) begin
        margin_energy <= energy;
        margin_raised <= 30'(energy) + 30'(hysteresis);
      end
    end
  end

  logic [1:0] level_up;
  logic [1:0] level_down;

  always_comb begin
    if (margin_energy >= threshold2) begin
      level_up = 2'd2;
    end else if (margin_energy >= threshold1) begin
      level_up = 2'd1;
    end else begin
      level_up = 2'd0;
    end
    if (margin_raised >= 30'(threshold2)) begin
      level_down = 2'd2;
    end else if (margin_raised >= 30'(threshold1)) begin
      level_down = 2'd1;
    end else begin
      level_down = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= 2'd0;
    end else if (margin_valid) begin
      if (level_up > level) begin
        level <= level_up;
      end else if (level_down < level) begin
        level <= level_down;
      end
    end
  end

endmodule
