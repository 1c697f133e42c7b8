// ------------------------------------------------------------------------------
// csf_controller.sv
// Class, set ownership and switch sequence
// ------------------------------------------------------------------------------

module csf_controller (
  input  logic             clk,
  input  logic             rst,

  input  logic             gl_switch_ack,
  input  logic             gl_gain_req,
  input  logic             sym_strobe,
  output logic             gl_switch_req,
  output logic             gl_gain_ack,

  input  logic             enable,
  input  logic             class_override,
  input  logic [3:0]       class_value,
  input  logic [15:0][3:0] class_map,
  input  logic [15:0][1:0] desc_ratio,
  input  logic [15:0]      desc_valid,
  input  logic [23:0]      strobe_timeout,

  input  logic [15:0]      owner_request,
  input  logic [15:0]      owner_release,
  input  logic             timeout_clear,
  output logic [15:0]      set_owner,
  output logic [15:0]      set_pending,

  input  logic [1:0]       upper_level,
  input  logic [1:0]       lower_level,

  output logic [1:0]       path_load,
  output logic [1:0]       load_ratio,
  output logic [3:0]       load_set,
  output logic [1:0]       path0_ratio,
  output logic [1:0]       path1_ratio,
  input  logic [1:0]       history_full,

  output logic             active_path,
  output logic             output_enable,
  output logic             fade_armed,
  output logic             cut_armed,
  input  logic             switch_done,

  output logic [31:0]      status
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FILL,
    WAIT_ACK,
    WAIT_STROBE,
    SWITCHING
  } state_t;

  state_t state;

  // ------------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------------

  logic switch_ack_q;
  logic gain_req_q;
  logic strobe_q;
  logic strobe_delayed;
  logic strobe_rise;

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_ack_q   <= 1'b0;
      gain_req_q     <= 1'b0;
      strobe_q       <= 1'b0;
      strobe_delayed <= 1'b0;
    end else begin
      switch_ack_q   <= gl_switch_ack;
      gain_req_q     <= gl_gain_req;
      strobe_q       <= sym_strobe;
      strobe_delayed <= strobe_q;
    end
  end

  // The input register of gl_gain_req is the acknowledge itself
  assign gl_gain_ack = gain_req_q;
  assign strobe_rise = strobe_q & ~strobe_delayed;

  // ------------------------------------------------------------------------------
  // Class and target
  // ------------------------------------------------------------------------------

  logic [3:0] class_live;
  logic [3:0] class_used;
  logic [3:0] target;

  assign class_live = class_override ? class_value : {upper_level, lower_level};

  always_ff @(posedge clk) begin
    if (rst) begin
      class_used <= 4'd0;
      target     <= 4'd0;
    end else begin
      if (!gain_req_q) begin
        class_used <= class_live;
      end
      target <= class_map[class_used];
    end
  end

  // ------------------------------------------------------------------------------
  // Set ownership
  // ------------------------------------------------------------------------------

  logic [3:0]  active_set;
  logic [1:0]  active_ratio;
  logic [3:0]  incoming_set;
  logic [1:0]  incoming_ratio;
  logic        incoming_loaded;
  logic [15:0] set_in_use;
  logic [15:0] owner_next;
  logic [15:0] pending_next;

  assign incoming_loaded = (state != IDLE);

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      set_in_use[s]   = (output_enable && active_set == 4'(s)) || (incoming_loaded && incoming_set == 4'(s));
      owner_next[s]   = set_owner[s];
      pending_next[s] = set_pending[s];
      if (owner_release[s]) begin
        if (set_pending[s]) begin
          pending_next[s] = 1'b0;
        end else begin
          owner_next[s] = 1'b0;
        end
      end else if (owner_request[s] && !set_owner[s]) begin
        if (set_in_use[s]) begin
          pending_next[s] = 1'b1;
        end else begin
          owner_next[s]   = 1'b1;
          pending_next[s] = 1'b0;
        end
      end else if (set_pending[s] && !set_in_use[s]) begin
        owner_next[s]   = 1'b1;
        pending_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_owner   <= '1;
      set_pending <= '0;
    end else begin
      set_owner   <= owner_next;
      set_pending <= pending_next;
    end
  end

  // A request in this cycle blocks the target, so that a set granted to the
  // register port is never loaded in the same cycle.
  logic target_eligible;

  assign target_eligible = enable
                         & desc_valid[target]
                         & ~set_owner[target]
                         & ~set_pending[target]
                         & ~owner_request[target]
                         & ~(output_enable & (target == active_set));

  // ------------------------------------------------------------------------------
  // Switch sequence
  // ------------------------------------------------------------------------------

  logic        incoming_path;
  logic        incoming_full;
  logic        same_ratio;
  logic        start_load;
  logic        take_strobe;
  logic        raise_request;
  logic        timed_out;
  logic [23:0] strobe_timer;
  logic        timeout_flag;

  assign incoming_path = ~active_path;
  assign incoming_full = history_full[incoming_path];
  assign same_ratio    = output_enable & (incoming_ratio == active_ratio);

  always_comb begin
    start_load    = 1'b0;
    take_strobe   = 1'b0;
    raise_request = 1'b0;
    timed_out     = 1'b0;
    case (state)
      IDLE: begin
        start_load = target_eligible & ~switch_ack_q;
      end
      FILL: begin
        if (target_eligible && target != incoming_set) begin
          start_load = 1'b1;
        end else if (target_eligible && incoming_full) begin
          take_strobe   = ~output_enable & strobe_rise;
          raise_request = output_enable & ~switch_ack_q;
        end
      end
      WAIT_ACK: begin
        take_strobe = switch_ack_q & strobe_rise;
      end
      WAIT_STROBE: begin
        take_strobe = strobe_rise;
        timed_out   = ~strobe_rise & (strobe_timer >= strobe_timeout);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      path_load      <= 2'b00;
      load_set       <= 4'd0;
      load_ratio     <= 2'd0;
      path0_ratio    <= 2'd0;
      path1_ratio    <= 2'd0;
      incoming_set   <= 4'd0;
      incoming_ratio <= 2'd0;
      active_set     <= 4'd0;
      active_ratio   <= 2'd0;
      active_path    <= 1'b0;
      output_enable  <= 1'b0;
      fade_armed     <= 1'b0;
      cut_armed      <= 1'b0;
      gl_switch_req  <= 1'b0;
      strobe_timer   <= 24'd0;
    end else begin
      path_load <= 2'b00;

      // Load the target into the incoming path
      if (start_load) begin
        state                    <= LOAD;
        path_load[incoming_path] <= 1'b1;
        load_set                 <= target;
        load_ratio               <= desc_ratio[target];
        incoming_set             <= target;
        incoming_ratio           <= desc_ratio[target];
        if (incoming_path) begin
          path1_ratio <= desc_ratio[target];
        end else begin
          path0_ratio <= desc_ratio[target];
        end
      end

      // Same-ratio crossfade or cut, then wait for its end
      if (take_strobe) begin
        state      <= SWITCHING;
        fade_armed <= same_ratio;
        cut_armed  <= ~same_ratio;
      end

      if (raise_request) begin
        state         <= WAIT_ACK;
        gl_switch_req <= 1'b1;
      end

      if (timed_out) begin
        state         <= FILL;
        gl_switch_req <= 1'b0;
      end

      case (state)
        LOAD: begin
          state <= FILL;
        end
        FILL: begin
          if (!target_eligible) begin
            state <= IDLE;
          end
        end
        // A strobe is taken up to STROBE_TIMEOUT cycles after the cycle in
        // which the acknowledge is seen
        WAIT_ACK: begin
          if (switch_ack_q && !strobe_rise) begin
            state        <= WAIT_STROBE;
            strobe_timer <= 24'd1;
          end
        end
        WAIT_STROBE: begin
          strobe_timer <= strobe_timer + 24'd1;
        end
        SWITCHING: begin
          if (switch_done) begin
            state         <= IDLE;
            active_set    <= incoming_set;
            active_ratio  <= incoming_ratio;
            active_path   <= incoming_path;
            output_enable <= 1'b1;
            fade_armed    <= 1'b0;
            cut_armed     <= 1'b0;
            gl_switch_req <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_flag <= 1'b0;
    end else if (timed_out) begin
      timeout_flag <= 1'b1;
    end else if (timeout_clear) begin
      timeout_flag <= 1'b0;
    end
  end

  always_comb begin
    status        = 32'd0;
    status[3:0]   = active_set;
    status[4]     = output_enable;
    status[11:8]  = incoming_set;
    status[12]    = incoming_loaded;
    status[13]    = incoming_loaded & incoming_full;
    status[14]    = gl_switch_req;
    status[15]    = gl_gain_ack;
    status[16]    = timeout_flag;
    status[23:20] = class_used;
    status[25:24] = upper_level;
    status[27:26] = lower_level;
  end

endmodule
