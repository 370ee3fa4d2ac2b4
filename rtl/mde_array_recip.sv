module mde_array_recip
  import mde_array_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     in_valid,
  input  operand_t pivot,
  output logic     out_valid,
  output operand_t result
);

  localparam int LATENCY = 9;

  // seed: 1/f for f in [1, 2) from its top seven fraction bits, at 2^9
  function automatic logic [8:0] seed(input logic [6:0] index);
    return 9'((34'd262144 / (34'd257 + 34'(index) * 34'd2) + 34'd1) >> 1);
  endfunction

  function automatic logic [5:0] significant16(input logic signed [15:0] value);
    logic [15:0] bits;
    logic [5:0]  count;
    bits = value ^ {16{value[15]}};
    count = '0;
    for (int k = 0; k < 16; k++)
      if (bits[k])
        count = 6'(k + 1);
    return count;
  endfunction

  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[LATENCY-2:0], in_valid};

  // mantissas to 15 significant bits
  logic signed [15:0] a_1;
  logic signed [15:0] b_1;
  logic signed [7:0]  x_1;
  logic               zero_1;
  logic [5:0]         shift_0;

  always_comb
    shift_0 = 6'd15 - ((significant16(pivot.re) > significant16(pivot.im)) ? significant16(pivot.re) : significant16(pivot.im));

  always_ff @(posedge clk)
    if (in_valid) begin
      a_1    <= pivot.re <<< shift_0;
      b_1    <= pivot.im <<< shift_0;
      x_1    <= 8'(pivot.x) - 8'(shift_0);
      zero_1 <= (pivot.re == '0) && (pivot.im == '0);
    end

  // |p|^2
  logic signed [15:0] a_2;
  logic signed [15:0] b_2;
  logic signed [7:0]  x_2;
  logic               zero_2;
  logic [31:0]        square_2;

  always_ff @(posedge clk)
    if (valid[0]) begin
      a_2      <= a_1;
      b_2      <= b_1;
      x_2      <= x_1;
      zero_2   <= zero_1;
      square_2 <= 32'(32'(a_1) * 32'(a_1)) + 32'(32'(b_1) * 32'(b_1));
    end

  // top 16 bits of |p|^2 normalized to [2^31, 2^32), and the seed
  logic signed [15:0] a_3;
  logic signed [15:0] b_3;
  logic signed [7:0]  x_3;
  logic               zero_3;
  logic [1:0]         lead_3;
  logic [15:0]        f_3;
  logic [8:0]         y0_3;

  logic [1:0]  lead_2;
  logic [31:0] square_shifted;

  always_comb begin
    if (square_2[31])
      lead_2 = 2'd0;
    else if (square_2[30])
      lead_2 = 2'd1;
    else if (square_2[29])
      lead_2 = 2'd2;
    else
      lead_2 = 2'd3;
    square_shifted = square_2 << lead_2;
  end

  always_ff @(posedge clk)
    if (valid[1]) begin
      a_3    <= a_2;
      b_3    <= b_2;
      x_3    <= x_2;
      zero_3 <= zero_2;
      lead_3 <= lead_2;
      f_3    <= square_shifted[31:16];
      y0_3   <= seed(square_shifted[30:24]);
    end

  // Newton step: t = 2^25 - f * y0 stays within 2^17 of 2^24
  logic signed [15:0] a_4;
  logic signed [15:0] b_4;
  logic signed [7:0]  x_4;
  logic               zero_4;
  logic [1:0]         lead_4;
  logic [8:0]         y0_4;
  logic signed [25:0] t_offset_4;

  always_ff @(posedge clk)
    if (valid[2]) begin
      a_4        <= a_3;
      b_4        <= b_3;
      x_4        <= x_3;
      zero_4     <= zero_3;
      lead_4     <= lead_3;
      y0_4       <= y0_3;
      t_offset_4 <= 26'sd16777216 - 26'(26'(f_3) * 26'(y0_3));
    end

  // y1 = (y0 * t) >> 17
  logic signed [15:0] a_5;
  logic signed [15:0] b_5;
  logic signed [7:0]  x_5;
  logic               zero_5;
  logic [1:0]         lead_5;
  logic [16:0]        y1_5;

  logic signed [35:0] y0_wide;

  always_comb
    y0_wide = 36'(y0_4);

  always_ff @(posedge clk)
    if (valid[3]) begin
      a_5    <= a_4;
      b_5    <= b_4;
      x_5    <= x_4;
      zero_5 <= zero_4;
      lead_5 <= lead_4;
      y1_5   <= 17'({y0_4, 7'd0} + 17'((y0_wide * 36'(t_offset_4)) >>> 17));
    end

  // -conj(p) * y1
  logic signed [7:0]  x_6;
  logic               zero_6;
  logic [1:0]         lead_6;
  logic signed [33:0] r_re_6;
  logic signed [33:0] r_im_6;

  logic signed [33:0] y1_wide;

  always_comb
    y1_wide = 34'(y1_5);

  always_ff @(posedge clk)
    if (valid[4]) begin
      x_6    <= x_5;
      zero_6 <= zero_5;
      lead_6 <= lead_5;
      r_re_6 <= -(34'(a_5) * y1_wide);
      r_im_6 <= 34'(b_5) * y1_wide;
    end

  // normalization to 16-bit mantissas
  logic signed [33:0] r_re_7;
  logic signed [33:0] r_im_7;
  logic [5:0]         out_7;
  logic signed [9:0]  exponent_7;
  logic               zero_7;

  logic [33:0] magnitude_bits;
  logic [5:0]  significant;

  always_comb begin
    magnitude_bits = (r_re_6 ^ {34{r_re_6[33]}}) | (r_im_6 ^ {34{r_im_6[33]}});
    significant = '0;
    for (int k = 0; k < 34; k++)
      if (magnitude_bits[k])
        significant = 6'(k + 1);
  end

  always_ff @(posedge clk)
    if (valid[5]) begin
      r_re_7     <= r_re_6;
      r_im_7     <= r_im_6;
      out_7      <= significant - 6'd15;
      exponent_7 <= 10'(significant) - 10'sd15 + 10'(lead_6) - 10'(x_6) + 10'sd47;
      zero_7     <= zero_6;
    end

  // rounding
  logic signed [33:0] half;
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic signed [15:0] mantissa_re_8;
  logic signed [15:0] mantissa_im_8;
  logic signed [9:0]  exponent_8;
  logic               zero_8;

  function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767)
      return 16'sh7FFF;
    if (value < -34'sd32767)
      return -16'sh7FFF;
    return value[15:0];
  endfunction

  always_comb begin
    half = 34'sd1 <<< (out_7 - 6'd1);
    rounded_re = (r_re_7 + half) >>> out_7;
    rounded_im = (r_im_7 + half) >>> out_7;
  end

  always_ff @(posedge clk)
    if (valid[6]) begin
      mantissa_re_8 <= saturate(rounded_re);
      mantissa_im_8 <= saturate(rounded_im);
      exponent_8    <= exponent_7;
      zero_8        <= zero_7 || (exponent_7 < 10'sd0);
    end

  always_ff @(posedge clk)
    if (valid[7]) begin
      if (zero_8) begin
        result <= '0;
      end else begin
        result.re <= mantissa_re_8;
        result.im <= mantissa_im_8;
        result.x  <= (exponent_8 > 10'sd63) ? 6'd63 : exponent_8[5:0];
      end
    end

  assign out_valid = valid[8];

endmodule
