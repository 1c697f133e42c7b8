// ------------------------------------------------------------------------------
// csf_regs.sv
// AXI4-Lite register port
// ------------------------------------------------------------------------------

module csf_regs #(
  parameter int COLUMNS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             reg_edge,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [12:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [12:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic             enable,
  output logic             class_override,
  output logic [3:0]       class_value,
  output logic [3:0]       xfade_shift,
  output logic [23:0]      strobe_timeout,
  output logic [3:0]       det_window,
  output logic [1:0]       det_ratio,
  output logic [28:0]      upper_threshold1,
  output logic [28:0]      upper_threshold2,
  output logic [28:0]      upper_hysteresis,
  output logic [28:0]      lower_threshold1,
  output logic [28:0]      lower_threshold2,
  output logic [28:0]      lower_hysteresis,
  output logic [15:0][3:0] class_map,
  output logic [15:0][1:0] desc_ratio,
  output logic [15:0]      desc_valid,

  input  logic [31:0]      status,
  input  logic [15:0]      set_owner,
  input  logic [15:0]      set_pending,
  output logic [15:0]      owner_request,
  output logic [15:0]      owner_release,
  output logic             timeout_clear,

  output logic [1:0]       coef_req,
  output logic             coef_write,
  output logic [1:0]       coef_column,
  output logic [7:0]       coef_addr,
  output logic [31:0]      coef_wdata,
  input  logic [1:0]       coef_done,
  input  logic [31:0]      coef_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4353_4601;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // ------------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------------

  typedef enum logic [3:0] {
    SEL_ID,
    SEL_CTRL,
    SEL_STATUS,
    SEL_TIMEOUT,
    SEL_DET_CFG,
    SEL_OWNER,
    SEL_REQUEST,
    SEL_RELEASE,
    SEL_DETECTOR,
    SEL_CLASS_MAP,
    SEL_DESC,
    SEL_COEF,
    SEL_NONE
  } select_t;

  function automatic select_t decode(input logic [12:0] address);
    select_t select;
    select = SEL_NONE;
    if (address[1:0] != 2'b00) begin
      select = SEL_NONE;
    end else if (address[12]) begin
      if (32'(address[11:10]) < COLUMNS) begin
        select = SEL_COEF;
      end
    end else if (address[11:6] == 6'd0) begin
      case (address[5:2])
        4'd0:    select = SEL_ID;
        4'd1:    select = SEL_CTRL;
        4'd2:    select = SEL_STATUS;
        4'd3:    select = SEL_TIMEOUT;
        4'd4:    select = SEL_DET_CFG;
        4'd5:    select = SEL_OWNER;
        4'd6:    select = SEL_REQUEST;
        4'd7:    select = SEL_RELEASE;
        4'd14:   select = SEL_NONE;
        4'd15:   select = SEL_NONE;
        default: select = SEL_DETECTOR;
      endcase
    end else if (address[11:6] == 6'd1) begin
      if (address[5:3] == 3'd0) begin
        select = SEL_CLASS_MAP;
      end
    end else if (address[11:6] == 6'd2) begin
      select = SEL_DESC;
    end
    return select;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // ------------------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------------------

  logic [5:0][28:0]  detector_value;
  logic [1:0][31:0]  class_map_word;
  logic [31:0]       ctrl_word;
  logic [31:0]       timeout_word;
  logic [31:0]       det_cfg_word;
  logic [15:0][31:0] desc_word;

  assign ctrl_word    = {20'd0, xfade_shift, class_value, 2'd0, class_override, enable};
  assign timeout_word = {8'd0, strobe_timeout};
  assign det_cfg_word = {26'd0, det_ratio, det_window};

  assign upper_threshold1 = detector_value[0];
  assign upper_threshold2 = detector_value[1];
  assign upper_hysteresis = detector_value[2];
  assign lower_threshold1 = detector_value[3];
  assign lower_threshold2 = detector_value[4];
  assign lower_hysteresis = detector_value[5];

  assign class_map = class_map_word;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      desc_word[s] = {23'd0, desc_valid[s], 6'd0, desc_ratio[s]};
    end
  end

  // Read values, one port for reads and one for the byte merge of writes
  logic [7:0][28:0] detector_table;
  select_t          port_select [2];
  logic [3:0]       port_word   [2];
  logic [31:0]      port_value  [2];

  assign detector_table = {58'd0, detector_value};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      case (port_select[p])
        SEL_ID:        port_value[p] = BLOCK_ID;
        SEL_CTRL:      port_value[p] = ctrl_word;
        SEL_STATUS:    port_value[p] = status;
        SEL_TIMEOUT:   port_value[p] = timeout_word;
        SEL_DET_CFG:   port_value[p] = det_cfg_word;
        SEL_OWNER:     port_value[p] = {16'd0, set_owner};
        SEL_REQUEST:   port_value[p] = {16'd0, set_pending};
        SEL_DETECTOR:  port_value[p] = {3'd0, detector_table[port_word[p][2:0]]};
        SEL_CLASS_MAP: port_value[p] = class_map_word[port_word[p][0]];
        SEL_DESC:      port_value[p] = desc_word[port_word[p]];
        default:       port_value[p] = 32'd0;
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------------------

  typedef enum logic [2:0] {
    W_IDLE,
    W_EXECUTE,
    W_EVENT,
    W_COEF,
    W_RESPONSE
  } write_state_t;

  write_state_t write_state;
  logic         write_ready;
  logic         write_accept;
  logic [12:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  select_t      write_select;
  logic [3:0]   write_set;
  logic         write_error;
  logic         write_event;
  logic [31:0]  write_merged;
  logic [15:0]  write_bits;

  assign s_axi_awready  = write_ready;
  assign s_axi_wready   = write_ready;
  assign write_accept   = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_select   = decode(write_address);
  assign write_set      = write_address[12] ? write_address[9:6] : write_address[5:2];
  assign port_select[1] = write_select;
  assign port_word[1]   = write_address[5:2];
  assign write_merged   = merge_bytes(port_value[1], write_data, write_strobe);
  assign write_bits     = write_data[15:0] & {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Refused writes change nothing
  always_comb begin
    case (write_select)
      SEL_NONE: write_error = 1'b1;
      SEL_COEF: write_error = (write_strobe != 4'hF) | ~set_owner[write_set];
      SEL_DESC: write_error = ~set_owner[write_set];
      default:  write_error = 1'b0;
    endcase
  end

  assign write_event = (write_select == SEL_STATUS) | (write_select == SEL_REQUEST) | (write_select == SEL_RELEASE);

  logic        coef_go;
  logic        coef_for_write;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        coef_finished;
  logic        read_wants_coef;
  logic        write_wants_coef;
  logic        grant_read;
  logic        grant_write;

  assign coef_finished = coef_go & core_done & ~core_reset;

  logic [15:0] request_bits;
  logic [15:0] release_bits;
  logic        clear_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state    <= W_IDLE;
      write_ready    <= 1'b0;
      write_address  <= 13'd0;
      write_data     <= 32'd0;
      write_strobe   <= 4'd0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= OKAY;
      request_bits   <= 16'd0;
      release_bits   <= 16'd0;
      clear_bit      <= 1'b0;
    end else begin
      write_ready  <= (write_state == W_IDLE) & ~write_ready & s_axi_awvalid & s_axi_wvalid & ~core_reset;
      request_bits <= 16'd0;
      release_bits <= 16'd0;
      clear_bit    <= 1'b0;

      // The valids are held until the handshake, so the ready cycle alone
      // qualifies the capture and keeps the input ports off the wide enable.
      if (write_ready) begin
        write_address <= s_axi_awaddr;
        write_data    <= s_axi_wdata;
        write_strobe  <= s_axi_wstrb;
      end

      case (write_state)
        W_IDLE: begin
          if (write_accept) begin
            write_state <= W_EXECUTE;
          end
        end

        // Every access waits for the end of a core reset
        W_EXECUTE: begin
          if (!core_reset) begin
            if (write_error) begin
              write_state  <= W_RESPONSE;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= SLVERR;
            end else if (write_select == SEL_COEF) begin
              if (grant_write) begin
                write_state <= W_COEF;
              end
            end else if (write_event) begin
              write_state  <= W_EVENT;
              request_bits <= (write_select == SEL_REQUEST) ? write_bits : 16'd0;
              release_bits <= (write_select == SEL_RELEASE) ? write_bits : 16'd0;
              clear_bit    <= (write_select == SEL_STATUS) & write_strobe[2] & write_data[16];
            end else begin
              write_state  <= W_RESPONSE;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= OKAY;
            end
          end
        end

        // The controller takes the event at the next register clock edge. A
        // core reset in that cycle loses it, so the write is made again.
        W_EVENT: begin
          if (core_reset) begin
            write_state <= W_EXECUTE;
          end else begin
            write_state  <= W_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= OKAY;
          end
        end

        W_COEF: begin
          if (coef_finished) begin
            write_state  <= W_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= OKAY;
          end
        end

        default: begin
          if (s_axi_bready) begin
            write_state  <= W_IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------------

  // Synthesis adds no leaf gate behind the register clock, which the
  // constraints define as a generated clock, so the settings have their own.
  // The gate opens for the reset and for the execute cycle of a write that
  // changes a setting.
  logic settings_write;
  logic settings_enable;
  logic clk_settings;

  assign settings_write  = (write_state == W_EXECUTE) & ~core_reset & ~write_error & ~write_event &
                           (write_select != SEL_COEF);
  assign settings_enable = rst | settings_write;

  csf_clock_gate u_gate_settings (
    .clk       (clk),
    .enable    (settings_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_settings)
  );

  always_ff @(posedge clk_settings) begin
    if (rst) begin
      enable         <= 1'b0;
      class_override <= 1'b0;
      class_value    <= 4'd0;
      xfade_shift    <= 4'd4;
      strobe_timeout <= 24'd100000;
      det_window     <= 4'd8;
      det_ratio      <= 2'd0;
      detector_value <= {29'd0, 29'h1FFF_FFFF, 29'h1FFF_FFFF, 29'd0, 29'h1FFF_FFFF, 29'h1FFF_FFFF};
      class_map_word <= '0;
      desc_ratio     <= '0;
      desc_valid     <= '0;
    end else if (settings_write) begin
      case (write_select)
        SEL_CTRL: begin
          enable         <= write_merged[0];
          class_override <= write_merged[1];
          class_value    <= write_merged[7:4];
          xfade_shift    <= write_merged[11:8];
        end
        SEL_TIMEOUT: begin
          strobe_timeout <= write_merged[23:0];
        end
        SEL_DET_CFG: begin
          det_window <= write_merged[3:0];
          det_ratio  <= write_merged[5:4];
        end
        SEL_DETECTOR: begin
          detector_value[write_address[4:2]] <= write_merged[28:0];
        end
        SEL_CLASS_MAP: begin
          class_map_word[write_address[2]] <= write_merged;
        end
        SEL_DESC: begin
          desc_ratio[write_set] <= write_merged[1:0];
          desc_valid[write_set] <= write_merged[8];
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------------------

  typedef enum logic [1:0] {
    R_IDLE,
    R_EXECUTE,
    R_COEF,
    R_RESPONSE
  } read_state_t;

  read_state_t read_state;
  logic        read_ready;
  logic        read_accept;
  logic [12:0] read_address;
  select_t     read_select;

  assign s_axi_arready  = read_ready;
  assign read_accept    = read_ready & s_axi_arvalid;
  assign read_select    = decode(read_address);
  assign port_select[0] = read_select;
  assign port_word[0]   = read_address[5:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state   <= R_IDLE;
      read_ready   <= 1'b0;
      read_address <= 13'd0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= 32'd0;
    end else begin
      read_ready <= (read_state == R_IDLE) & ~read_ready & s_axi_arvalid & ~core_reset;

      if (read_ready) begin
        read_address <= s_axi_araddr;
      end

      case (read_state)
        R_IDLE: begin
          if (read_accept) begin
            read_state <= R_EXECUTE;
          end
        end

        R_EXECUTE: begin
          if (!core_reset) begin
            if (read_select == SEL_NONE) begin
              read_state   <= R_RESPONSE;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= SLVERR;
              s_axi_rdata  <= 32'd0;
            end else if (read_select == SEL_COEF) begin
              if (grant_read) begin
                read_state <= R_COEF;
              end
            end else begin
              read_state   <= R_RESPONSE;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= OKAY;
              s_axi_rdata  <= port_value[0];
            end
          end
        end

        R_COEF: begin
          if (coef_finished) begin
            read_state   <= R_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= core_rdata;
          end
        end

        default: begin
          if (s_axi_rready) begin
            read_state   <= R_IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Coefficient port
  // ------------------------------------------------------------------------------

  // A read and a write that reach the port together are served read first,
  // so the read returns the word from before the write.
  assign read_wants_coef  = (read_state == R_EXECUTE) & (read_select == SEL_COEF) & ~core_reset;
  assign write_wants_coef = (write_state == W_EXECUTE) & (write_select == SEL_COEF) & ~write_error & ~core_reset;
  assign grant_read       = read_wants_coef & ~coef_go & ~core_busy;
  assign grant_write      = write_wants_coef & ~coef_go & ~core_busy & ~read_wants_coef;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_go        <= 1'b0;
      coef_for_write <= 1'b0;
    end else if (grant_read || grant_write) begin
      coef_go        <= 1'b1;
      coef_for_write <= grant_write;
    end else if (coef_finished) begin
      coef_go <= 1'b0;
    end
  end

  // Core side. It holds the access until both copies are made, even if the
  // register port is reset meanwhile, so that no half access reaches a macro.
  logic [9:0] coef_address_source;

  assign coef_address_source = coef_for_write ? write_address[11:2] : read_address[11:2];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_busy   <= 1'b0;
      core_done   <= 1'b0;
      coef_req    <= 2'b00;
      coef_write  <= 1'b0;
      coef_column <= 2'd0;
      coef_addr   <= 8'd0;
      coef_wdata  <= 32'd0;
      core_rdata  <= 32'd0;
    end else begin
      if (!core_busy) begin
        if (coef_go) begin
          core_busy   <= 1'b1;
          coef_req    <= {coef_for_write, 1'b1};
          coef_write  <= coef_for_write;
          coef_column <= coef_address_source[9:8];
          coef_addr   <= coef_address_source[7:0];
          coef_wdata  <= write_data;
        end
      end else if (core_done) begin
        if (!coef_go) begin
          core_busy <= 1'b0;
          core_done <= 1'b0;
        end
      end else begin
        coef_req  <= coef_req & ~coef_done;
        core_done <= ((coef_req & ~coef_done) == 2'b00);
      end
      if (coef_req[0] && coef_done[0]) begin
        core_rdata <= coef_rdata;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Events to the controller
  // ------------------------------------------------------------------------------

  // An event lasts one register clock cycle, and reg_edge marks the last core
  // cycle of it, so the controller takes every event exactly once.
  assign owner_request = request_bits & {16{reg_edge}};
  assign owner_release = release_bits & {16{reg_edge}};
  assign timeout_clear = clear_bit & reg_edge;

endmodule
