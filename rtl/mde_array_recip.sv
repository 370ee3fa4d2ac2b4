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

  // shared multiplier
  logic signed [16:0] factor_x;
  logic signed [17:0] factor_y;
  logic signed [34:0] product;

  assign product = 35'(factor_x) * 35'(factor_y);

  // mantissas to 15 significant bits
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [7:0]  x;
  logic               zero;
  logic [5:0]         shift_in;

  always_comb
    shift_in = 6'd15 - ((significant16(pivot.re) > significant16(pivot.im)) ? significant16(pivot.re) : significant16(pivot.im));

  always_ff @(posedge data_clk)
    if (in_valid) begin
      a    <= pivot.re <<< shift_in;
      b    <= pivot.im <<< shift_in;
      x    <= 8'(pivot.x) - 8'(shift_in);
      zero <= (pivot.re == '0) && (pivot.im == '0);
    end

  // squared magnitude and seed
  logic [31:0] square;
  logic [1:0]  lead;
  logic [15:0] f;
  logic [8:0]  y0;
  logic [1:0]  lead_next;
  logic [31:0] square_shifted;

  always_comb begin
    if (square[31])
      lead_next = 2'd0;
    else if (square[30])
      lead_next = 2'd1;
    else if (square[29])
      lead_next = 2'd2;
    else
      lead_next = 2'd3;
    square_shifted = square << lead_next;
  end

  // The Newton step keeps t = 2^25 - f * y0 as its offset from 2^24, which stays below 2^17.
  logic signed [17:0] t_offset;
  logic [16:0]        y1;
  logic signed [34:0] r_re;
  logic signed [34:0] r_im;
  logic signed [7:0]  x_late;
  logic               zero_late;

  always_comb begin
    factor_x = 'x;
    factor_y = 'x;
    if (valid[1]) begin
      factor_x = 17'(a);
      factor_y = 18'(a);
    end else if (valid[2]) begin
      factor_x = 17'(b);
      factor_y = 18'(b);
    end else if (valid[4]) begin
      factor_x = {1'b0, f};
      factor_y = {9'd0, y0};
    end else if (valid[5]) begin
      factor_x = {8'd0, y0};
      factor_y = t_offset;
    end else if (valid[6]) begin
      factor_x = 17'(a);
      factor_y = {1'b0, y1};
    end else begin
      factor_x = 17'(b);
      factor_y = {1'b0, y1};
    end
  end

  always_ff @(posedge data_clk) begin
    if (valid[1])
      square <= 32'(product);
    if (valid[2])
      square <= square + 32'(product);
    if (valid[3]) begin
      lead <= lead_next;
      f    <= square_shifted[31:16];
      y0   <= SEED[square_shifted[30:24]];
    end
    if (valid[4])
      t_offset <= 18'(35'sd16777216 - product);
    if (valid[5])
      y1 <= {y0, 7'd0} + 17'(product >>> 17);
    if (valid[6]) begin
      r_re      <= -product;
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
