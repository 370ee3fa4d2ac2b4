module mde_phase_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [21:0] magnitude,
  input  logic [17:0] abs_re,
  input  logic [17:0] abs_im,
  input  logic        negate_re,
  input  logic        negate_im,
  output logic        done,
  output logic [15:0] coef_re,
  output logic [15:0] coef_im
);

  // 2^16 / gain of the twelve micro-rotations, split for a two-stage multiply
  localparam logic [15:0] INVERSE_GAIN = 16'd39797;
  localparam logic [15:0] UNITY = 16'd16384;
  localparam int STEPS = 8;

  logic        scale_valid;
  logic        load;
  logic        run;
  logic [2:0]  step;

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scale_valid <= 1'b0;
      load <= 1'b0;
      run <= 1'b0;
      step <= 3'd0;
      done <= 1'b0;
    end else begin
      scale_valid <= start;
      load <= scale_valid;
      done <= run && step == 3'(STEPS - 1);
      if (load)
        run <= 1'b1;
      else if (step == 3'(STEPS - 1))
        run <= 1'b0;
      if (run)
        step <= step + 3'd1;
    end

  // operands
  logic [17:0] held_re;
  logic [17:0] held_im;
  logic        held_negate_re;
  logic        held_negate_im;
  logic        operand_clk;

  mde_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (start),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_re <= abs_re;
    held_im <= abs_im;
    held_negate_re <= negate_re;
    held_negate_im <= negate_im;
  end

  // |p| from the CORDIC magnitude: times 1/gain, rounded
  logic [29:0] product_high;
  logic [28:0] product_low;
  logic [37:0] scaled;
  logic [19:0] denominator;
  logic        scale_clk;

  always_ff @(posedge operand_clk) begin
    product_high <= magnitude * INVERSE_GAIN[15:8];
    product_low <= magnitude * INVERSE_GAIN[7:0];
  end

  assign scaled = {product_high, 8'd0} + 38'(product_low) + 38'h8000;

  mde_clock_gate u_scale_gate (
    .clk     (clk),
    .en      (scale_valid),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk)
    denominator <= scaled[35:16];

  // radix-4 restoring division of 2|part| by the denominator, 16 quotient bits
  logic [19:0] divisor;
  logic [21:0] divisor_triple;
  logic [19:0] remainder_re;
  logic [19:0] remainder_im;
  logic [15:0] quotient_re;
  logic [15:0] quotient_im;
  logic        over_re;
  logic        over_im;
  logic [19:0] twice_re;
  logic [19:0] twice_im;

  assign twice_re = {1'b0, held_re, 1'b0};
  assign twice_im = {1'b0, held_im, 1'b0};

  function automatic logic [22:0] next_remainder(input logic [19:0] remainder, input logic [19:0] d, input logic [21:0] d3);
    logic [22:0] shifted;
    logic [22:0] minus_one;
    logic [22:0] minus_two;
    logic [22:0] minus_three;
    shifted = {1'b0, remainder, 2'b00};
    minus_one = shifted - {3'b000, d};
    minus_two = shifted - {2'b00, d, 1'b0};
    minus_three = shifted - {1'b0, d3};
    // bits [22:21] carry the quotient digit, [19:0] the new remainder
    if (!minus_three[22])
      next_remainder = {2'd3, 1'b0, minus_three[19:0]};
    else if (!minus_two[22])
      next_remainder = {2'd2, 1'b0, minus_two[19:0]};
    else if (!minus_one[22])
      next_remainder = {2'd1, 1'b0, minus_one[19:0]};
    else
      next_remainder = {2'd0, 1'b0, shifted[19:0]};
  endfunction

  logic [22:0] next_re;
  logic [22:0] next_im;

  assign next_re = next_remainder(remainder_re, divisor, divisor_triple);
  assign next_im = next_remainder(remainder_im, divisor, divisor_triple);

  logic load_clk;
  logic divide_clk;

  mde_clock_gate u_load_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  mde_clock_gate u_divide_gate (
    .clk     (clk),
    .en      (load || run),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge load_clk) begin
    divisor <= denominator;
    divisor_triple <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
    over_re <= twice_re >= denominator;
    over_im <= twice_im >= denominator;
  end

  always_ff @(posedge divide_clk)
    if (load) begin
      remainder_re <= (twice_re >= denominator) ? 20'd0 : twice_re;
      remainder_im <= (twice_im >= denominator) ? 20'd0 : twice_im;
    end else begin
      remainder_re <= next_re[19:0];
      remainder_im <= next_im[19:0];
      quotient_re <= {quotient_re[13:0], next_re[22:21]};
      quotient_im <= {quotient_im[13:0], next_im[22:21]};
    end

  // round half up, limit to 1.0, apply the sign
  function automatic logic [15:0] finish(input logic [15:0] quotient, input logic over, input logic negate);
    logic [16:0] rounded;
    logic [15:0] limited;
    rounded = ({1'b0, quotient} + 17'd1) >> 1;
    limited = (over || rounded > {1'b0, UNITY}) ? UNITY : rounded[15:0];
    finish = negate ? -limited : limited;
  endfunction

  assign coef_re = finish(quotient_re, over_re, held_negate_re);
  assign coef_im = finish(quotient_im, over_im, held_negate_im);

endmodule
