// ------------------------------------------------------------------------------
// csf_tb_pkg.sv
// Register map and reference arithmetic for the testbench
// ------------------------------------------------------------------------------

package csf_tb_pkg;

  // ===========================================================================
  // Block size
  // ===========================================================================

  localparam int COLUMNS = 4;
  localparam int SETS    = 16;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [12:0] ADDR_ID             = 13'h000;
  localparam logic [12:0] ADDR_CTRL           = 13'h004;
  localparam logic [12:0] ADDR_STATUS         = 13'h008;
  localparam logic [12:0] ADDR_STROBE_TIMEOUT = 13'h00C;
  localparam logic [12:0] ADDR_DET_CFG        = 13'h010;
  localparam logic [12:0] ADDR_SET_OWNER      = 13'h014;
  localparam logic [12:0] ADDR_SET_REQUEST    = 13'h018;
  localparam logic [12:0] ADDR_SET_RELEASE    = 13'h01C;
  localparam logic [12:0] ADDR_UPPER_T1       = 13'h020;
  localparam logic [12:0] ADDR_UPPER_T2       = 13'h024;
  localparam logic [12:0] ADDR_UPPER_HYST     = 13'h028;
  localparam logic [12:0] ADDR_LOWER_T1       = 13'h02C;
  localparam logic [12:0] ADDR_LOWER_T2       = 13'h030;
  localparam logic [12:0] ADDR_LOWER_HYST     = 13'h034;
  localparam logic [12:0] ADDR_CLASS_MAP0     = 13'h040;
  localparam logic [12:0] ADDR_CLASS_MAP1     = 13'h044;
  localparam logic [12:0] ADDR_DESC0          = 13'h080;
  localparam logic [12:0] ADDR_COEF           = 13'h1000;

  localparam logic [31:0] ID_VALUE            = 32'h4353_4601;

  // CTRL fields
  localparam logic [31:0] CTRL_ENABLE         = 32'h0000_0001;
  localparam logic [31:0] CTRL_OVERRIDE       = 32'h0000_0002;
  localparam int          CTRL_CLASS_LSB      = 4;
  localparam int          CTRL_XFADE_LSB      = 8;

  // STATUS field
  localparam int          ST_TIMEOUT          = 16;

  // Responses, with two codes of the testbench's own
  localparam int          RESP_OKAY           = 0;
  localparam int          RESP_SLVERR         = 2;
  localparam int          RESP_DROPPED        = -1;
  localparam int          RESP_LOST           = -2;

  // ===========================================================================
  // Registers in a table
  // ===========================================================================

  localparam logic [2:0] ACCESS_RW  = 3'd0;
  localparam logic [2:0] ACCESS_RO  = 3'd1;
  localparam logic [2:0] ACCESS_W1C = 3'd2;
  localparam logic [2:0] ACCESS_W1S = 3'd3;
  localparam logic [2:0] ACCESS_WO  = 3'd4;

  typedef struct packed {
    logic [12:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [2:0]  access;
  } register_t;

  localparam int REGISTER_COUNT = 16;

  function automatic register_t register_entry(int index);
    case (index)
      0:       return '{ADDR_ID,             32'h4353_4601, 32'hFFFF_FFFF, ACCESS_RO};
      1:       return '{ADDR_CTRL,           32'h0000_0400, 32'h0000_0FF3, ACCESS_RW};
      2:       return '{ADDR_STATUS,         32'h0000_0000, 32'h0001_0000, ACCESS_W1C};
      3:       return '{ADDR_STROBE_TIMEOUT, 32'h0001_86A0, 32'h00FF_FFFF, ACCESS_RW};
      4:       return '{ADDR_DET_CFG,        32'h0000_0008, 32'h0000_003F, ACCESS_RW};
      5:       return '{ADDR_SET_OWNER,      32'h0000_FFFF, 32'h0000_FFFF, ACCESS_RO};
      6:       return '{ADDR_SET_REQUEST,    32'h0000_0000, 32'h0000_FFFF, ACCESS_W1S};
      7:       return '{ADDR_SET_RELEASE,    32'h0000_0000, 32'h0000_FFFF, ACCESS_WO};
      8:       return '{ADDR_UPPER_T1,       32'h1FFF_FFFF, 32'h1FFF_FFFF, ACCESS_RW};
      9:       return '{ADDR_UPPER_T2,       32'h1FFF_FFFF, 32'h1FFF_FFFF, ACCESS_RW};
      10:      return '{ADDR_UPPER_HYST,     32'h0000_0000, 32'h1FFF_FFFF, ACCESS_RW};
      11:      return '{ADDR_LOWER_T1,       32'h1FFF_FFFF, 32'h1FFF_FFFF, ACCESS_RW};
      12:      return '{ADDR_LOWER_T2,       32'h1FFF_FFFF, 32'h1FFF_FFFF, ACCESS_RW};
      13:      return '{ADDR_LOWER_HYST,     32'h0000_0000, 32'h1FFF_FFFF, ACCESS_RW};
      14:      return '{ADDR_CLASS_MAP0,     32'h0000_0000, 32'hFFFF_FFFF, ACCESS_RW};
      default: return '{ADDR_CLASS_MAP1,     32'h0000_0000, 32'hFFFF_FFFF, ACCESS_RW};
    endcase
  endfunction

  function automatic string register_name(int index);
    case (index)
      0:       return "ID";
      1:       return "CTRL";
      2:       return "STATUS";
      3:       return "STROBE_TIMEOUT";
      4:       return "DET_CFG";
      5:       return "SET_OWNER";
      6:       return "SET_REQUEST";
      7:       return "SET_RELEASE";
      8:       return "UPPER_T1";
      9:       return "UPPER_T2";
      10:      return "UPPER_HYST";
      11:      return "LOWER_T1";
      12:      return "LOWER_T2";
      13:      return "LOWER_HYST";
      14:      return "CLASS_MAP0";
      default: return "CLASS_MAP1";
    endcase
  endfunction

  localparam logic [31:0] DESC_MASK = 32'h0000_0103;

  // ===========================================================================
  // Addresses and settings
  // ===========================================================================

  function automatic logic [12:0] coef_address(int column, int set, int word);
    return ADDR_COEF + 13'(column * 'h400 + set * 'h40 + word * 4);
  endfunction

  function automatic logic [12:0] desc_address(int set);
    return ADDR_DESC0 + 13'(set * 4);
  endfunction

  function automatic int ratio_of(logic [11:0] descriptor);
    return 1 << descriptor[1:0];
  endfunction

  // Tap pairs per column and taps per path at a ratio
  function automatic int pairs_of(int ratio);
    return (8 * ratio < 32) ? 8 * ratio : 32;
  endfunction

  function automatic int taps_of(int ratio);
    return 2 * COLUMNS * pairs_of(ratio);
  endfunction

  // Core cycles per output with one input sample every fourth cycle
  function automatic int cycles_per_output(int ratio);
    return 8 * ratio;
  endfunction

  // ===========================================================================
  // Reference arithmetic
  // ===========================================================================

  function automatic int upper_half(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int lower_half(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int ramp_weight(int shift, int step);
    int bounded;
    bounded = (shift > 8) ? 8 : shift;
    return (step + 1) << (8 - bounded);
  endfunction

  function automatic int ramp_length(int shift);
    return 1 << ((shift > 8) ? 8 : shift);
  endfunction

  // One crossfade output from the active word a and the incoming word b
  function automatic logic [31:0] crossfade_word(logic [31:0] a, logic [31:0] b, int shift, int step);
    int weight;
    int out_i;
    int out_q;
    weight = ramp_weight(shift, step);
    out_i  = upper_half(a) + (((upper_half(b) - upper_half(a)) * weight) >>> 8);
    out_q  = lower_half(a) + (((lower_half(b) - lower_half(a)) * weight) >>> 8);
    return {out_i[15:0], out_q[15:0]};
  endfunction

  // Detector level after one window
  function automatic int next_level(int level, longint energy, longint t1, longint t2, longint hysteresis);
    int up;
    int down;
    up   = (energy >= t2) ? 2 : (energy >= t1) ? 1 : 0;
    down = (energy + hysteresis >= t2) ? 2 : (energy + hysteresis >= t1) ? 1 : 0;
    if (up > level)
      return up;
    if (down < level)
      return down;
    return level;
  endfunction

endpackage
