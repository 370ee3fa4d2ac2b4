module mde_fft_bf2i (
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic signed [15:0] delayed_re,
  input  logic signed [15:0] delayed_im,
  input  logic               combine,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic signed [15:0] feedback_re,
  output logic signed [15:0] feedback_im
);

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767)
      saturate = 16'sh7fff;
    else if (value < -17'sd32768)
      saturate = 16'sh8000;
    else
      saturate = value[15:0];
  endfunction

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign sum_re = delayed_re + in_re;
  assign sum_im = delayed_im + in_im;
  assign difference_re = delayed_re - in_re;
  assign difference_im = delayed_im - in_im;

  // first half: pass the stored differences on, store the new input
  always_comb begin
    if (combine) begin
      out_re = saturate(sum_re);
      out_im = saturate(sum_im);
      feedback_re = saturate(difference_re);
      feedback_im = saturate(difference_im);
    end else begin
      out_re = delayed_re;
      out_im = delayed_im;
      feedback_re = in_re;
      feedback_im = in_im;
    end
  end

endmodule
