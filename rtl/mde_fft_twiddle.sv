module mde_fft_twiddle (
  input  logic               clk,
  input  logic [2:0]         advance,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_exponent,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // {d, c} of exp(-j*2*pi*k/64) = (c + jd) / 16384, with c = round(16384 * cos(2*pi*k/64))
  // and d = round(-16384 * sin(2*pi*k/64)), for the k = 0 .. 45 of a 64-point stage
  function automatic logic [31:0] coefficient(input logic [5:0] k);
    case (k)
      6'd0:  coefficient = {16'sd0, 16'sd16384};
      6'd1:  coefficient = {-16'sd1606, 16'sd16305};
      6'd2:  coefficient = {-16'sd3196, 16'sd16069};
      6'd3:  coefficient = {-16'sd4756, 16'sd15679};
      6'd4:  coefficient = {-16'sd6270, 16'sd15137};
      6'd5:  coefficient = {-16'sd7723, 16'sd14449};
      6'd6:  coefficient = {-16'sd9102, 16'sd13623};
      6'd7:  coefficient = {-16'sd10394, 16'sd12665};
      6'd8:  coefficient = {-16'sd11585, 16'sd11585};
      6'd9:  coefficient = {-16'sd12665, 16'sd10394};
      6'd10: coefficient = {-16'sd13623, 16'sd9102};
      6'd11: coefficient = {-16'sd14449, 16'sd7723};
      6'd12: coefficient = {-16'sd15137, 16'sd6270};
      6'd13: coefficient = {-16'sd15679, 16'sd4756};
      6'd14: coefficient = {-16'sd16069, 16'sd3196};
      6'd15: coefficient = {-16'sd16305, 16'sd1606};
      6'd16: coefficient = {-16'sd16384, 16'sd0};
      6'd17: coefficient = {-16'sd16305, -16'sd1606};
      6'd18: coefficient = {-16'sd16069, -16'sd3196};
      6'd19: coefficient = {-16'sd15679, -16'sd4756};
      6'd20: coefficient = {-16'sd15137, -16'sd6270};
      6'd21: coefficient = {-16'sd14449, -16'sd7723};
      6'd22: coefficient = {-16'sd13623, -16'sd9102};
      6'd23: coefficient = {-16'sd12665, -16'sd10394};
      6'd24: coefficient = {-16'sd11585, -16'sd11585};
      6'd25: coefficient = {-16'sd10394, -16'sd12665};
      6'd26: coefficient = {-16'sd9102, -16'sd13623};
      6'd27: coefficient = {-16'sd7723, -16'sd14449};
      6'd28: coefficient = {-16'sd6270, -16'sd15137};
      6'd29: coefficient = {-16'sd4756, -16'sd15679};
      6'd30: coefficient = {-16'sd3196, -16'sd16069};
      6'd31: coefficient = {-16'sd1606, -16'sd16305};
      6'd32: coefficient = {16'sd0, -16'sd16384};
      6'd33: coefficient = {16'sd1606, -16'sd16305};
      6'd34: coefficient = {16'sd3196, -16'sd16069};
      6'd35: coefficient = {16'sd4756, -16'sd15679};
      6'd36: coefficient = {16'sd6270, -16'sd15137};
      6'd37: coefficient = {16'sd7723, -16'sd14449};
      6'd38: coefficient = {16'sd9102, -16'sd13623};
      6'd39: coefficient = {16'sd10394, -16'sd12665};
      6'd40: coefficient = {16'sd11585, -16'sd11585};
      6'd41: coefficient = {16'sd12665, -16'sd10394};
      6'd42: coefficient = {16'sd13623, -16'sd9102};
      6'd43: coefficient = {16'sd14449, -16'sd7723};
      6'd44: coefficient = {16'sd15137, -16'sd6270};
      6'd45: coefficient = {16'sd15679, -16'sd4756};
      default: coefficient = {16'sd0, 16'sd16384};
    endcase
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      saturate = 16'sh7fff;
    else if (value < -18'sd32768)
      saturate = 16'sh8000;
    else
      saturate = value[15:0];
  endfunction

  logic signed [15:0] coefficient_c;
  logic signed [15:0] coefficient_d;

  assign {coefficient_d, coefficient_c} = coefficient(in_exponent);

  // operand register
  logic signed [15:0] re_a;
  logic signed [15:0] im_a;
  logic signed [15:0] c_a;
  logic signed [15:0] d_a;

  always_ff @(posedge clk)
    if (advance[0]) begin
      re_a <= in_re;
      im_a <= in_im;
      c_a <= coefficient_c;
      d_a <= coefficient_d;
    end

  // sums of partial products, coefficients split into a signed high and an unsigned low byte
  logic signed [7:0]  c_high;
  logic signed [8:0]  c_low;
  logic signed [7:0]  d_high;
  logic signed [8:0]  d_low;
  logic signed [24:0] re_high;
  logic signed [24:0] re_low;
  logic signed [24:0] im_high;
  logic signed [24:0] im_low;

  assign c_high = c_a[15:8];
  assign c_low = {1'b0, c_a[7:0]};
  assign d_high = d_a[15:8];
  assign d_low = {1'b0, d_a[7:0]};

  always_ff @(posedge clk)
    if (advance[1]) begin
      re_high <= re_a * c_high - im_a * d_high;
      re_low <= re_a * c_low - im_a * d_low;
      im_high <= re_a * d_high + im_a * c_high;
      im_low <= re_a * d_low + im_a * c_low;
    end

  // recombine, round, scale by 2^-14 and saturate
  logic signed [31:0] rounded_re;
  logic signed [31:0] rounded_im;

  assign rounded_re = (32'(re_high) <<< 8) + 32'(re_low) + 32'sd8192;
  assign rounded_im = (32'(im_high) <<< 8) + 32'(im_low) + 32'sd8192;

  always_ff @(posedge clk)
    if (advance[2]) begin
      out_re <= saturate(rounded_re[31:14]);
      out_im <= saturate(rounded_im[31:14]);
    end

endmodule
