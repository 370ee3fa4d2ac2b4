package mde_pkg;

  // symbol kinds on the tag that travels with each FFT block
  localparam logic [1:0] KIND_TRAIN = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [1:0] KIND_DROP  = 2'd3;

  // frame end codes
  localparam logic [2:0] CODE_OK             = 3'd0;
  localparam logic [2:0] CODE_EARLY_LAST     = 3'd1;
  localparam logic [2:0] CODE_MISSING_LAST   = 3'd2;
  localparam logic [2:0] CODE_USER_INSIDE    = 3'd3;
  localparam logic [2:0] CODE_BAD_DESCRIPTOR = 3'd4;

  // modulation codes
  localparam logic [2:0] MOD_BPSK   = 3'd0;
  localparam logic [2:0] MOD_QPSK   = 3'd1;
  localparam logic [2:0] MOD_QAM16  = 3'd2;
  localparam logic [2:0] MOD_QAM64  = 3'd3;
  localparam logic [2:0] MOD_QAM256 = 3'd4;

  // record types on m_axis_tuser
  localparam logic [1:0] REC_POINT  = 2'd0;
  localparam logic [1:0] REC_PHASE  = 2'd1;
  localparam logic [1:0] REC_EVM    = 2'd2;
  localparam logic [1:0] REC_STATUS = 2'd3;

  // bundle kinds from the array to the back end
  localparam logic [1:0] BUNDLE_POINTS     = 2'd0;
  localparam logic [1:0] BUNDLE_SYMBOL_END = 2'd1;
  localparam logic [1:0] BUNDLE_FRAME_END  = 2'd2;

  typedef struct packed {
    logic       ctx;
    logic [1:0] kind;
    logic [7:0] index;
    logic [2:0] code;
  } sym_tag_t;

  typedef struct packed {
    logic [7:0]  n_sym;
    logic [2:0]  mod3;
    logic [2:0]  mod2;
    logic [2:0]  mod1;
    logic [2:0]  mod0;
    logic        points_enable;
    logic [15:0] threshold;
    logic [7:0]  seq;
  } ctx_t;

  // used index u (0..51) to FFT bin
  function automatic logic [5:0] used_to_bin(input logic [5:0] u);
    if (u < 6'd26)
      used_to_bin = u + 6'd38;
    else
      used_to_bin = u - 6'd25;
  endfunction

  // FFT bin to used index; valid only for used bins
  function automatic logic [5:0] bin_to_used(input logic [5:0] bin);
    if (bin >= 6'd38)
      bin_to_used = bin - 6'd38;
    else
      bin_to_used = bin + 6'd25;
  endfunction

  function automatic logic bin_is_used(input logic [5:0] bin);
    bin_is_used = (bin != 6'd0) && (bin <= 6'd26 || bin >= 6'd38);
  endfunction

  function automatic logic bin_is_pilot(input logic [5:0] bin);
    bin_is_pilot = (bin == 6'd43) || (bin == 6'd57) || (bin == 6'd7) || (bin == 6'd21);
  endfunction

  // data index d (0..47) to FFT bin
  function automatic logic [5:0] data_to_bin(input logic [5:0] d);
    logic [5:0] u;
    u = d;
    if (d >= 6'd5)
      u = u + 6'd1;
    if (d >= 6'd18)
      u = u + 6'd1;
    if (d >= 6'd30)
      u = u + 6'd1;
    if (d >= 6'd43)
      u = u + 6'd1;
    data_to_bin = used_to_bin(u);
  endfunction

  // pilot index j (0..3) to FFT bin: subcarriers -21, -7, 7, 21
  function automatic logic [5:0] pilot_to_bin(input logic [1:0] j);
    case (j)
      2'd0: pilot_to_bin = 6'd43;
      2'd1: pilot_to_bin = 6'd57;
      2'd2: pilot_to_bin = 6'd7;
      default: pilot_to_bin = 6'd21;
    endcase
  endfunction

endpackage
