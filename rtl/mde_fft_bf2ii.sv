module mde_fft_bf2ii (
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic signed [15:0] delayed_re,
  input  logic signed [15:0] delayed_im,
  input  logic               combine,
  input  logic               rotate,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic signed [15:0] feedback_re,
  output logic signed [15:0] feedback_im
);

  // -j * (re + j im) = im - j re: swap the operands and exchange sum and
  // difference of the imaginary part, so that nothing is negated
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  // sums and differences of 16-bit operands halve into 16 bits, so no saturation is needed
  assign sum_re = delayed_re + operand_re;
  assign sum_im = delayed_im + operand_im;
  assign difference_re = delayed_re - operand_re;
  assign difference_im = delayed_im - operand_im;

  always_comb begin
    if (combine) begin
      out_re = sum_re[16:1];
      feedback_re = difference_re[16:1];
      if (rotate) begin
        out_im = difference_im[16:1];
        feedback_im = sum_im[16:1];
      end else begin
        out_im = sum_im[16:1];
        feedback_im = difference_im[16:1];
      end
    end else begin
      out_re = delayed_re;
      out_im = delayed_im;
      feedback_re = in_re;
      feedback_im = in_im;
    end
  end

endmodule
