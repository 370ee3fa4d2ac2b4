module mde_array_recip
  import mde_array_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,
  input  logic     in_valid,
  input  operand_t pivot,
  output logic     out_valid,
  output operand_t result
);

  // One multiplier serves six stages in a row. Pivots come one per slot, at
  // least seven cycles apart, so no two of them ever need it in the same cycle.
  localparam int LATENCY = 10;

  // seed table of 2^9 / f for f in [1, 2), by its top seven fraction bits
  typedef logic [8:0] seed_table_t [128];

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int index = 0; index < 128; index++)
      table_value[index] = 9'((262144 / (257 + 2 * index) + 1) >> 1);
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  typedef logic [17:0] negative_table_t [128];

  function automatic negative_table_t negative_seed_table();
    negative_table_t table_value;
    for (int index = 0; index < 128; index++)
      table_value[index] = -18'(SEED[index]);
    return table_value;
  endfunction

  localparam negative_table_t NEGATIVE_SEED = negative_seed_table();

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

  logic [LATENCY:1] valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[LATENCY-1:1], in_valid};

  assign out_valid = valid[LATENCY];

  // the datapath registers are clocked only while a pivot is in flight
  logic data_clk;

  mde_clock_gate u_data_gate (
    .clk     (clk),
    .en      (in_valid || valid[LATENCY-1:1] != '0),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // shared multiplier, its factors loaded a cycle ahead of their stage
  logic signed [16:0] factor_x;
  logic signed [17:0] factor_y;
  logic [8:0]         lift;
  logic signed [34:0] lift_term;
  logic signed [34:0] product;

  assign lift_term = {2'b00, lift, 24'd0};
  assign product = 35'(factor_x) * 35'(factor_y) + lift_term;

  // mantissas to 15 significant bits
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [7:0]  x;
  logic               zero;
  logic [5:0]         shift_in;
  logic signed [15:0] a_next;

  always_comb begin
    shift_in = 6'd15 - ((significant16(pivot.re) > significant16(pivot.im)) ? significant16(pivot.re) : significant16(pivot.im));
    a_next = pivot.re <<< shift_in;
  end

  always_ff @(posedge data_clk)
    if (in_valid) begin
      a    <= a_next;
      b    <= pivot.im <<< shift_in;
      x    <= 8'(pivot.x) - 8'(shift_in);
      zero <= (pivot.re == '0) && (pivot.im == '0);
    end

  // squared magnitude and seed
  // The two squares are added in the seed stage, which has no product, to keep the adder off the
  // multiplier's stages.
  logic [31:0] square_a;
  logic [31:0] square_b;
  logic [31:0] square_sum;
  logic [1:0]  lead;
  logic [8:0]  y0;
  logic [1:0]  lead_next;
  logic [31:0] square_shifted;
  logic [15:0] f_next;
  logic [8:0]  y0_next;
  logic [17:0] y0_negative;

  always_comb begin
    square_sum = square_a + square_b;
    if (square_sum[31])
      lead_next = 2'd0;
    else if (square_sum[30])
      lead_next = 2'd1;
    else if (square_sum[29])
      lead_next = 2'd2;
    else
      lead_next = 2'd3;
    square_shifted = square_sum << lead_next;
    f_next = square_shifted[31:16];
    y0_next = SEED[square_shifted[30:24]];
    y0_negative = NEGATIVE_SEED[square_shifted[30:24]];
  end

  // The Newton step keeps t = 2^25 - f * y0 as its offset from 2^24, which stays below 2^17.
  // Only the low 18 bits of -f * y0 are kept, so y0 is negated in the seed table, and y1 takes
  // y0 * 2^7 as y0 * 2^24 added into the product.
  logic signed [17:0] t_offset_next;
  logic [16:0]        y1_next;
  logic signed [34:0] r_re;
  logic signed [34:0] r_im;
  logic signed [7:0]  x_late;
  logic               zero_late;

  always_comb begin
    t_offset_next = 18'(product);
    y1_next = 17'(product >>> 17);
  end

  // Pivots are at least seven cycles apart, so a new pivot's first factors never meet the stage
  // that loads the last ones. The real part's factor is negated here to take the negation off
  // the product's path.
  always_ff @(posedge data_clk) begin
    if (in_valid) begin
      factor_x <= 17'(a_next);
      factor_y <= 18'(a_next);
    end
    if (valid[1]) begin
      factor_x <= 17'(b);
      factor_y <= 18'(b);
    end
    if (valid[3]) begin
      factor_x <= {1'b0, f_next};
      factor_y <= y0_negative;
    end
    if (valid[4]) begin
      factor_x <= {8'd0, y0};
      factor_y <= t_offset_next;
    end
    if (valid[5]) begin
      factor_x <= -17'(a);
      factor_y <= {1'b0, y1_next};
    end
    if (valid[6])
      factor_x <= 17'(b);
    lift <= valid[4] ? y0 : '0;
  end

  always_ff @(posedge data_clk) begin
    if (valid[1])
      square_a <= 32'(product);
    if (valid[2])
      square_b <= 32'(product);
    if (valid[3]) begin
      lead <= lead_next;
      y0   <= y0_next;
    end
    if (valid[6]) begin
      r_re      <= product;
      x_late    <= x;
      zero_late <= zero;
    end
    if (valid[7])
      r_im <= product;
  end

  // 16-bit mantissas rounded half up
  logic [5:0]        out_shift;
  logic signed [9:0] exponent;
  logic [34:0]       magnitude_bits;
  logic [5:0]        significant;
  logic signed [34:0] rounded_re;
  logic signed [34:0] rounded_im;

  function automatic logic signed [15:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767)
      return 16'sh7FFF;
    if (value < -35'sd32767)
      return -16'sh7FFF;
    return value[15:0];
  endfunction

  always_comb begin
    magnitude_bits = (r_re ^ {35{r_re[34]}}) | (r_im ^ {35{r_im[34]}});
    significant = '0;
    for (int k = 0; k < 35; k++)
      if (magnitude_bits[k])
        significant = 6'(k + 1);
    // the product of a 15-bit mantissa and y1 in (2^15, 2^16] has 30 to 32 significant bits
    case (out_shift)
      6'd15: begin
        rounded_re = (r_re + 35'sd16384) >>> 15;
        rounded_im = (r_im + 35'sd16384) >>> 15;
      end
      6'd16: begin
        rounded_re = (r_re + 35'sd32768) >>> 16;
        rounded_im = (r_im + 35'sd32768) >>> 16;
      end
      default: begin
        rounded_re = (r_re + 35'sd65536) >>> 17;
        rounded_im = (r_im + 35'sd65536) >>> 17;
      end
    endcase
  end

  always_ff @(posedge data_clk) begin
    if (valid[8]) begin
      out_shift <= significant - 6'd15;
      exponent  <= 10'(significant) - 10'sd15 + 10'(lead) - 10'(x_late) + 10'sd47;
    end
    if (valid[9]) begin
      if (zero_late || exponent < 10'sd0) begin
        result <= '0;
      end else begin
        result.re <= saturate(rounded_re);
        result.im <= saturate(rounded_im);
        result.x  <= (exponent > 10'sd63) ? 6'd63 : exponent[5:0];
      end
    end
  end

endmodule
