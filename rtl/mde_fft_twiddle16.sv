module mde_fft_twiddle16 (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         advance,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [5:0]         in_exponent,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // magnitudes of W64^e for the exponents of a 16-point stage (0, 4, 8, 12, 16, 24, 36)
  localparam logic [2:0] MAGNITUDE_ZERO  = 3'd0;
  localparam logic [2:0] MAGNITUDE_6270  = 3'd1;
  localparam logic [2:0] MAGNITUDE_11585 = 3'd2;
  localparam logic [2:0] MAGNITUDE_15137 = 3'd3;
  localparam logic [2:0] MAGNITUDE_16384 = 3'd4;

  // constant products as sums of signed powers of two
  function automatic logic signed [30:0] scaled(input logic signed [15:0] value, input logic [2:0] magnitude);
    logic signed [30:0] wide;
    wide = 31'(value);
    case (magnitude)
      MAGNITUDE_6270:  scaled = (wide <<< 13) - (wide <<< 11) + (wide <<< 7) - (wide <<< 1);
      MAGNITUDE_11585: scaled = (wide <<< 13) + (wide <<< 12) - (wide <<< 10) + (wide <<< 8) + (wide <<< 6) + wide;
      MAGNITUDE_15137: scaled = (wide <<< 14) - (wide <<< 10) - (wide <<< 8) + (wide <<< 5) + wide;
      MAGNITUDE_16384: scaled = wide <<< 14;
      default:         scaled = 31'sd0;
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

  // coefficient c + jd as magnitude and sign
  logic [2:0] c_magnitude;
  logic [2:0] d_magnitude;
  logic       c_negative;
  logic       d_negative;

  always_comb begin
    c_negative = 1'b0;
    d_negative = 1'b1;
    case (in_exponent)
      6'd4: begin
        c_magnitude = MAGNITUDE_15137;
        d_magnitude = MAGNITUDE_6270;
      end
      6'd8: begin
        c_magnitude = MAGNITUDE_11585;
        d_magnitude = MAGNITUDE_11585;
      end
      6'd12: begin
        c_magnitude = MAGNITUDE_6270;
        d_magnitude = MAGNITUDE_15137;
      end
      6'd16: begin
        c_magnitude = MAGNITUDE_ZERO;
        d_magnitude = MAGNITUDE_16384;
      end
      6'd24: begin
        c_magnitude = MAGNITUDE_11585;
        d_magnitude = MAGNITUDE_11585;
        c_negative = 1'b1;
      end
      6'd36: begin
        c_magnitude = MAGNITUDE_15137;
        d_magnitude = MAGNITUDE_6270;
        c_negative = 1'b1;
        d_negative = 1'b0;
      end
      default: begin
        c_magnitude = MAGNITUDE_16384;
        d_magnitude = MAGNITUDE_ZERO;
      end
    endcase
  end

  // each stage clocked only when it advances
  logic [2:0] stage_clk;

  for (genvar g = 0; g < 3; g++) begin : g_stage
    mde_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (advance[g]),
      .scan_en (scan_en),
      .gclk    (stage_clk[g])
    );
  end

  // operand register
  logic signed [15:0] re_a;
  logic signed [15:0] im_a;
  logic [2:0]         c_magnitude_a;
  logic [2:0]         d_magnitude_a;
  logic               c_negative_a;
  logic               d_negative_a;

  always_ff @(posedge stage_clk[0]) begin
    re_a <= in_re;
    im_a <= in_im;
    c_magnitude_a <= c_magnitude;
    d_magnitude_a <= d_magnitude;
    c_negative_a <= c_negative;
    d_negative_a <= d_negative;
  end

  // products by constants
  logic signed [30:0] ac;
  logic signed [30:0] bd;
  logic signed [30:0] ad;
  logic signed [30:0] bc;
  logic               c_negative_b;
  logic               d_negative_b;

  always_ff @(posedge stage_clk[1]) begin
    ac <= scaled(re_a, c_magnitude_a);
    bd <= scaled(im_a, d_magnitude_a);
    ad <= scaled(re_a, d_magnitude_a);
    bc <= scaled(im_a, c_magnitude_a);
    c_negative_b <= c_negative_a;
    d_negative_b <= d_negative_a;
  end

  // signs as inversion plus carry, round, scale by 2^-14 and saturate
  logic signed [31:0] rounded_re;
  logic signed [31:0] rounded_im;

  assign rounded_re = (32'(ac) ^ {32{c_negative_b}}) + (32'(bd) ^ {32{!d_negative_b}}) + 32'(c_negative_b) + 32'(!d_negative_b) + 32'sd8192;
  assign rounded_im = (32'(ad) ^ {32{d_negative_b}}) + (32'(bc) ^ {32{c_negative_b}}) + 32'(d_negative_b) + 32'(c_negative_b) + 32'sd8192;

  always_ff @(posedge stage_clk[2]) begin
    out_re <= saturate(rounded_re[31:14]);
    out_im <= saturate(rounded_im[31:14]);
  end

endmodule
