module mde_fft_twiddle (
  input  logic               clk,
  input  logic [2:0]         advance,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_exponent,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // round(16384 * cos(2*pi*r/64)) for r = 0 .. 16
  function automatic logic signed [15:0] quarter_cosine(input logic [4:0] r);
    case (r)
      5'd0:    quarter_cosine = 16'sd16384;
      5'd1:    quarter_cosine = 16'sd16305;
      5'd2:    quarter_cosine = 16'sd16069;
      5'd3:    quarter_cosine = 16'sd15679;
      5'd4:    quarter_cosine = 16'sd15137;
      5'd5:    quarter_cosine = 16'sd14449;
      5'd6:    quarter_cosine = 16'sd13623;
      5'd7:    quarter_cosine = 16'sd12665;
      5'd8:    quarter_cosine = 16'sd11585;
      5'd9:    quarter_cosine = 16'sd10394;
      5'd10:   quarter_cosine = 16'sd9102;
      5'd11:   quarter_cosine = 16'sd7723;
      5'd12:   quarter_cosine = 16'sd6270;
      5'd13:   quarter_cosine = 16'sd4756;
      5'd14:   quarter_cosine = 16'sd3196;
      5'd15:   quarter_cosine = 16'sd1606;
      default: quarter_cosine = 16'sd0;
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

  // coefficient c + jd of exp(-j*2*pi*k/64) by quadrant
  logic [4:0]         residue;
  logic signed [15:0] cosine_near;
  logic signed [15:0] cosine_far;
  logic signed [15:0] coefficient_c;
  logic signed [15:0] coefficient_d;

  assign residue = {1'b0, in_exponent[3:0]};
  assign cosine_near = quarter_cosine(residue);
  assign cosine_far = quarter_cosine(5'd16 - residue);

  always_comb begin
    case (in_exponent[5:4])
      2'd0: begin
        coefficient_c = cosine_near;
        coefficient_d = -cosine_far;
      end
      2'd1: begin
        coefficient_c = -cosine_far;
        coefficient_d = -cosine_near;
      end
      2'd2: begin
        coefficient_c = -cosine_near;
        coefficient_d = cosine_far;
      end
      default: begin
        coefficient_c = cosine_far;
        coefficient_d = cosine_near;
      end
    endcase
  end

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
