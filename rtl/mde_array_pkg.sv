package mde_array_pkg;

  // bank word: {exponent[5:0], Q[12:0], I[12:0]}, value (I + jQ) * 2^(exponent - 44)
  localparam logic [31:0] SINGULAR_WORD   = 32'hFC00_0000;
  localparam logic [5:0]  FIXED_EXPONENT  = 6'd47;
  localparam logic [5:0]  W_EXPONENT_MAX  = 6'd32;
  localparam int          TAG_BITS        = 12;

  // bank map
  localparam logic [8:0] TRAIN_BASE = 9'd0;
  localparam logic [8:0] H_BASE     = 9'd208;
  localparam logic [8:0] STATE_BASE = 9'd416;

  // datapath operand, value m * 2^(x - 47)
  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
    logic [5:0]         x;
  } operand_t;

  typedef struct packed {
    logic                equalize;
    logic                first;
    logic                last;
    logic                final_step;
    logic                addend;
    operand_t            m;
    operand_t            b;
    operand_t            a;
    logic [TAG_BITS-1:0] tag;
  } lane_op_t;

  localparam operand_t MINUS_ONE = '{im: 16'sd0, re: -16'sd16384, x: 6'd33};

  function automatic operand_t unpack_word(input logic [31:0] word);
    operand_t result;
    result.re = {word[12:0], 3'b000};
    result.im = {word[25:13], 3'b000};
    result.x  = word[31:26];
    return result;
  endfunction

  function automatic operand_t unpack_fixed(input logic [31:0] word);
    operand_t result;
    result.re = word[15:0];
    result.im = word[31:16];
    result.x  = FIXED_EXPONENT;
    return result;
  endfunction

  // |I| + |Q| of an operand
  function automatic logic [16:0] magnitude(input operand_t value);
    logic [16:0] re_abs;
    logic [16:0] im_abs;
    re_abs = value.re[15] ? 17'(-{value.re[15], value.re}) : 17'(value.re);
    im_abs = value.im[15] ? 17'(-{value.im[15], value.im}) : 17'(value.im);
    return re_abs + im_abs;
  endfunction

endpackage
