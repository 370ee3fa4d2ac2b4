module mde_lane
  import mde_array_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                op_valid,
  input  lane_op_t            op,
  output logic                out_valid,
  output logic [31:0]         out_word,
  output logic [TAG_BITS-1:0] out_tag
);

  // operands
  logic     op_valid_q;
  lane_op_t op_q;

  // the datapath registers are clocked only while an operation is in flight
  logic data_clk;
  logic active;

  mde_clock_gate u_data_gate (
    .clk     (clk),
    .en      (active),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      op_valid_q <= 1'b0;
    else
      op_valid_q <= op_valid;

  always_ff @(posedge data_clk)
    op_q <= op;

  // Each 16x16 product is split on the second factor's byte boundary and summed a stage later.
  logic                valid_1;
  logic                equalize_1;
  logic                first_1;
  logic                last_1;
  logic                final_1;
  logic                addend_1;
  logic [TAG_BITS-1:0] tag_1;
  logic signed [23:0]  rr_high_1;
  logic signed [23:0]  rr_low_1;
  logic signed [23:0]  ii_high_1;
  logic signed [23:0]  ii_low_1;
  logic signed [23:0]  ri_high_1;
  logic signed [23:0]  ri_low_1;
  logic signed [23:0]  ir_high_1;
  logic signed [23:0]  ir_low_1;
  logic [6:0]          product_scale_1;
  logic [6:0]          addend_scale_1;
  logic [5:0]          equalize_shift_1;
  logic signed [15:0]  addend_re_1;
  logic signed [15:0]  addend_im_1;

  function automatic logic signed [23:0] high_part(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [23:0] a_wide;
    logic signed [23:0] b_high;
    a_wide = 24'(a);
    b_high = 24'($signed(b[15:8]));
    return a_wide * b_high;
  endfunction

  function automatic logic signed [23:0] low_part(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [23:0] a_wide;
    logic signed [23:0] b_low;
    a_wide = 24'(a);
    b_low = {16'd0, b[7:0]};
    return a_wide * b_low;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= op_valid_q;

  always_ff @(posedge data_clk) begin
      equalize_1       <= op_q.equalize;
      first_1          <= op_q.first;
      last_1           <= op_q.last;
      final_1          <= op_q.final_step;
      addend_1         <= op_q.addend;
      tag_1            <= op_q.tag;
      rr_high_1        <= high_part(op_q.m.re, op_q.b.re);
      rr_low_1         <= low_part(op_q.m.re, op_q.b.re);
      ii_high_1        <= high_part(op_q.m.im, op_q.b.im);
      ii_low_1         <= low_part(op_q.m.im, op_q.b.im);
      ri_high_1        <= high_part(op_q.m.re, op_q.b.im);
      ri_low_1         <= low_part(op_q.m.re, op_q.b.im);
      ir_high_1        <= high_part(op_q.m.im, op_q.b.re);
      ir_low_1         <= low_part(op_q.m.im, op_q.b.re);
      product_scale_1  <= 7'(op_q.m.x) + 7'(op_q.b.x);
      addend_scale_1   <= 7'(op_q.a.x) + 7'd31;
      equalize_shift_1 <= (op_q.m.x > W_EXPONENT_MAX) ? 6'd0 : 6'(W_EXPONENT_MAX - op_q.m.x);
      addend_re_1      <= op_q.a.re;
      addend_im_1      <= op_q.a.im;
    end

  // complex product and term order
  logic                valid_2;
  logic                equalize_2;
  logic                first_2;
  logic                last_2;
  logic                final_2;
  logic [TAG_BITS-1:0] tag_2;
  logic signed [34:0]  big_re_2;
  logic signed [34:0]  big_im_2;
  logic signed [34:0]  small_re_2;
  logic signed [34:0]  small_im_2;
  logic [5:0]          shift_2;
  logic [6:0]          scale_2;

  logic signed [34:0] product_re;
  logic signed [34:0] product_im;
  logic signed [34:0] addend_re_wide;
  logic signed [34:0] addend_im_wide;
  logic               product_leads;
  logic [6:0]         scale_difference;

  always_comb begin
    product_re = (35'(rr_high_1) <<< 8) + 35'(rr_low_1) - (35'(ii_high_1) <<< 8) - 35'(ii_low_1);
    product_im = (35'(ri_high_1) <<< 8) + 35'(ri_low_1) + (35'(ir_high_1) <<< 8) + 35'(ir_low_1);
    addend_re_wide = 35'(addend_re_1) <<< 16;
    addend_im_wide = 35'(addend_im_1) <<< 16;
    product_leads = !addend_1 || (product_scale_1 >= addend_scale_1);
    scale_difference = product_leads ? product_scale_1 - addend_scale_1 : addend_scale_1 - product_scale_1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;

  always_ff @(posedge data_clk) begin
      equalize_2 <= equalize_1;
      first_2    <= first_1;
      last_2     <= last_1;
      final_2    <= final_1;
      tag_2      <= tag_1;
      if (equalize_1) begin
        big_re_2   <= '0;
        big_im_2   <= '0;
        small_re_2 <= product_re;
        small_im_2 <= product_im;
        shift_2    <= equalize_shift_1;
        scale_2    <= '0;
      end else if (!addend_1) begin
        big_re_2   <= product_re;
        big_im_2   <= product_im;
        small_re_2 <= '0;
        small_im_2 <= '0;
        shift_2    <= '0;
        scale_2    <= product_scale_1;
      end else if (product_leads) begin
        big_re_2   <= product_re;
        big_im_2   <= product_im;
        small_re_2 <= addend_re_wide;
        small_im_2 <= addend_im_wide;
        shift_2    <= (scale_difference > 7'd63) ? 6'd63 : scale_difference[5:0];
        scale_2    <= product_scale_1;
      end else begin
        big_re_2   <= addend_re_wide;
        big_im_2   <= addend_im_wide;
        small_re_2 <= product_re;
        small_im_2 <= product_im;
        shift_2    <= (scale_difference > 7'd63) ? 6'd63 : scale_difference[5:0];
        scale_2    <= addend_scale_1;
      end
    end

  // alignment of the smaller term
  logic                valid_3;
  logic                equalize_3;
  logic                first_3;
  logic                last_3;
  logic                final_3;
  logic [TAG_BITS-1:0] tag_3;
  logic signed [34:0]  big_re_3;
  logic signed [34:0]  big_im_3;
  logic signed [34:0]  term_re_3;
  logic signed [34:0]  term_im_3;
  logic [6:0]          scale_3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;

  always_ff @(posedge data_clk) begin
      equalize_3 <= equalize_2;
      first_3    <= first_2;
      last_3     <= last_2;
      final_3    <= final_2;
      tag_3      <= tag_2;
      big_re_3   <= big_re_2;
      big_im_3   <= big_im_2;
      term_re_3  <= small_re_2 >>> shift_2;
      term_im_3  <= small_im_2 >>> shift_2;
      scale_3    <= scale_2;
    end

  // The running sum stays in carry-save form, so the accumulator loop is one full adder deep.
  logic                valid_4;
  logic                equalize_4;
  logic                final_4;
  logic [TAG_BITS-1:0] tag_4;
  logic [34:0]         sum_re_4;
  logic [34:0]         sum_im_4;
  logic [34:0]         carry_re_4;
  logic [34:0]         carry_im_4;
  logic [6:0]          scale_4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3 && last_3;

  always_ff @(posedge data_clk)
    if (valid_3) begin
      equalize_4 <= equalize_3;
      final_4    <= final_3;
      tag_4      <= tag_3;
      scale_4    <= scale_3;
      if (first_3) begin
        sum_re_4   <= term_re_3;
        sum_im_4   <= term_im_3;
        carry_re_4 <= big_re_3;
        carry_im_4 <= big_im_3;
      end else begin
        sum_re_4   <= sum_re_4 ^ carry_re_4 ^ term_re_3;
        sum_im_4   <= sum_im_4 ^ carry_im_4 ^ term_im_3;
        carry_re_4 <= ((sum_re_4 & carry_re_4) | (sum_re_4 & term_re_3) | (carry_re_4 & term_re_3)) << 1;
        carry_im_4 <= ((sum_im_4 & carry_im_4) | (sum_im_4 & term_im_3) | (carry_im_4 & term_im_3)) << 1;
      end
    end

  // resolved sum
  logic                valid_5;
  logic                equalize_5;
  logic                final_5;
  logic [TAG_BITS-1:0] tag_5;
  logic signed [34:0]  total_re_5;
  logic signed [34:0]  total_im_5;
  logic signed [8:0]   exponent_base_5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;

  always_ff @(posedge data_clk) begin
      equalize_5      <= equalize_4;
      final_5         <= final_4;
      tag_5           <= tag_4;
      exponent_base_5 <= 9'(scale_4) - 9'sd62;
      total_re_5      <= sum_re_4 + carry_re_4;
      total_im_5      <= sum_im_4 + carry_im_4;
    end

  // exponent, normalizing shift, Q4.12 rounding
  logic                valid_6;
  logic                equalize_6;
  logic [TAG_BITS-1:0] tag_6;
  logic signed [34:0]  total_re_6;
  logic signed [34:0]  total_im_6;
  logic [5:0]          lead_6;
  logic [5:0]          exponent_6;
  logic                zero_6;
  logic [31:0]         point_6;

  logic [34:0]        magnitude_bits;
  logic [5:0]         significant;
  logic [5:0]         exponent_raw;
  logic signed [8:0]  exponent_limit;
  logic signed [8:0]  significant_limit;
  logic signed [8:0]  significant_floor;
  logic signed [34:0] point_re;
  logic signed [34:0] point_im;

  function automatic logic signed [15:0] saturate16(input logic signed [34:0] value);
    if (value > 35'sd32767)
      return 16'sh7FFF;
    if (value < -35'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  always_comb begin
    magnitude_bits = (total_re_5 ^ {35{total_re_5[34]}}) | (total_im_5 ^ {35{total_im_5[34]}});
    significant = '0;
    for (int k = 0; k < 35; k++)
      if (magnitude_bits[k])
        significant = 6'(k + 1);
    // the limits are moved onto the bit count, so they do not wait for the exponent's adder
    exponent_raw = exponent_base_5[5:0] + significant;
    exponent_limit = final_5 ? 9'(W_EXPONENT_MAX) : 9'sd63;
    significant_limit = exponent_limit - exponent_base_5;
    significant_floor = -exponent_base_5;
    point_re = (total_re_5 + 35'sd4) >>> 3;
    point_im = (total_im_5 + 35'sd4) >>> 3;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_6 <= 1'b0;
    else
      valid_6 <= valid_5;

  always_ff @(posedge data_clk) begin
    equalize_6 <= equalize_5;
    tag_6      <= tag_5;
    total_re_6 <= total_re_5;
    total_im_6 <= total_im_5;
    zero_6     <= (total_re_5 == '0 && total_im_5 == '0) || ($signed(9'(significant)) < significant_floor);
    exponent_6 <= ($signed(9'(significant)) > significant_limit) ? exponent_limit[5:0] : exponent_raw;
    lead_6     <= 6'd34 - significant;
    point_6    <= {saturate16(point_im), saturate16(point_re)};
  end

  assign active = op_valid || op_valid_q || valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6;

  // mantissas rounded half up
  logic signed [34:0] normal_re;
  logic signed [34:0] normal_im;
  logic signed [13:0] rounded_re;
  logic signed [13:0] rounded_im;

  function automatic logic signed [12:0] saturate13(input logic signed [13:0] value);
    return (value > 14'sd4095) ? 13'sh0FFF : value[12:0];
  endfunction

  always_comb begin
    normal_re = total_re_6 <<< lead_6;
    normal_im = total_im_6 <<< lead_6;
    rounded_re = 14'($signed(normal_re[34:22])) + 14'(normal_re[21]);
    rounded_im = 14'($signed(normal_im[34:22])) + 14'(normal_im[21]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_6;

  always_ff @(posedge data_clk) begin
    out_tag <= tag_6;
    if (equalize_6)
      out_word <= point_6;
    else if (zero_6)
      out_word <= '0;
    else
      out_word <= {exponent_6, saturate13(rounded_im), saturate13(rounded_re)};
  end

endmodule
