module mde_fft
  import mde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [15:0] smp_re,
  input  logic [15:0] smp_im,
  input  logic        smp_first,
  input  sym_tag_t    smp_tag,
  input  logic        smp_drop,
  output logic        fft_ready,

  output logic        fo_valid,
  output logic [15:0] fo_re,
  output logic [15:0] fo_im,
  output logic [1:0]  fo_chan,
  output logic [5:0]  fo_bin,
  output logic        fo_first,
  output logic        fo_last,
  output sym_tag_t    fo_tag,
  input  logic        data_sink_ready
);

  // token stage of each butterfly, after two stages that cover the macro read
  localparam int TWIDDLE_1_STAGES = 3;
  localparam int TWIDDLE_2_STAGES = 3;
  localparam int BF1 = 2;
  localparam int BF2 = BF1 + 1;
  localparam int BF3 = BF2 + TWIDDLE_1_STAGES;
  localparam int BF4 = BF3 + 1;
  localparam int BF5 = BF4 + TWIDDLE_2_STAGES;
  localparam int BF6 = BF5 + 1;

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    for (int i = 0; i < 6; i++)
      bit_reverse[i] = value[5 - i];
  endfunction

  // sample acceptance
  logic       accept;
  logic [7:0] input_count;
  sym_tag_t   block_tag;
  sym_tag_t   final_tag;

  // The first output of a block leaves with the block's last sample, so a DATA
  // block claims its reorder half there.
  assign fft_ready = !(input_count == 8'd255 && block_tag.kind == KIND_DATA && !smp_drop && !data_sink_ready);
  assign accept = smp_valid && fft_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      input_count <= 8'd0;
      block_tag <= '0;
      final_tag <= '0;
    end else if (accept) begin
      input_count <= input_count + 8'd1;
      if (smp_first)
        block_tag <= smp_tag;
      if (input_count == 8'd255) begin
        final_tag <= block_tag;
        if (smp_drop)
          final_tag.kind <= KIND_DROP;
      end
    end

  // token pipeline: every stage's registers load only when its sample reaches it
  logic [BF6:0] valid;
  logic [7:0]   count [BF6 + 1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid <= '0;
      for (int k = 0; k <= BF6; k++)
        count[k] <= 8'd0;
    end else begin
      valid <= {valid[BF6 - 1:0], accept};
      if (accept)
        count[0] <= input_count;
      for (int k = 1; k <= BF6; k++)
        if (valid[k - 1])
          count[k] <= count[k - 1];
    end

  // butterfly controls, registered a stage ahead from the sample count
  logic [5:0] combine;
  logic [2:0] rotate;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      combine <= '0;
      rotate <= '0;
    end else begin
      if (valid[BF1 - 1])
        combine[0] <= count[BF1 - 1][7];
      if (valid[BF2 - 1]) begin
        combine[1] <= count[BF2 - 1][6];
        rotate[0] <= !count[BF2 - 1][7] && count[BF2 - 1][6];
      end
      if (valid[BF3 - 1])
        combine[2] <= count[BF3 - 1][5];
      if (valid[BF4 - 1]) begin
        combine[3] <= count[BF4 - 1][4];
        rotate[1] <= !count[BF4 - 1][5] && count[BF4 - 1][4];
      end
      if (valid[BF5 - 1])
        combine[4] <= count[BF5 - 1][3];
      if (valid[BF6 - 1]) begin
        combine[5] <= count[BF6 - 1][2];
        rotate[2] <= !count[BF6 - 1][3] && count[BF6 - 1][2];
      end
    end

  // input, aligned to the macro read latency
  logic signed [15:0] re0;
  logic signed [15:0] im0;
  logic signed [15:0] re1;
  logic signed [15:0] im1;
  logic signed [15:0] re2;
  logic signed [15:0] im2;

  always_ff @(posedge clk) begin
    if (accept) begin
      re0 <= smp_re;
      im0 <= smp_im;
    end
    if (valid[0]) begin
      re1 <= re0;
      im1 <= im0;
    end
    if (valid[1]) begin
      re2 <= re1;
      im2 <= im1;
    end
  end

  // stage 1, BF2I: 128-word delay line in a macro, read two tokens ahead
  logic [31:0]        delay_128;
  logic signed [15:0] bf1_re;
  logic signed [15:0] bf1_im;
  logic signed [15:0] bf1_feedback_re;
  logic signed [15:0] bf1_feedback_im;
  logic               write_128;
  logic [7:0]         write_address_128;
  logic [31:0]        write_data_128;

  mde_sram_256x32 u_ram_128 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_128),
    .wr_addr (write_address_128),
    .wr_data (write_data_128),
    .rd_en   (valid[0]),
    .rd_addr ({1'b0, count[0][6:0]}),
    .rd_data (delay_128)
  );

  mde_fft_bf2i u_bf2i_1 (
    .in_re       (re2),
    .in_im       (im2),
    .delayed_re  (delay_128[15:0]),
    .delayed_im  (delay_128[31:16]),
    .combine     (combine[0]),
    .out_re      (bf1_re),
    .out_im      (bf1_im),
    .feedback_re (bf1_feedback_re),
    .feedback_im (bf1_feedback_im)
  );

  logic signed [15:0] re3;
  logic signed [15:0] im3;

  always_ff @(posedge clk)
    if (valid[BF1]) begin
      re3 <= bf1_re;
      im3 <= bf1_im;
      write_address_128 <= {1'b0, count[BF1][6:0]};
      write_data_128 <= {bf1_feedback_im, bf1_feedback_re};
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_128 <= 1'b0;
    else
      write_128 <= valid[BF1];

  // stage 1, BF2II: 64-word delay line in a macro
  logic [31:0]        delay_64;
  logic signed [15:0] bf2_re;
  logic signed [15:0] bf2_im;
  logic signed [15:0] bf2_feedback_re;
  logic signed [15:0] bf2_feedback_im;
  logic               write_64;
  logic [7:0]         write_address_64;
  logic [31:0]        write_data_64;

  mde_sram_256x32 u_ram_64 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_64),
    .wr_addr (write_address_64),
    .wr_data (write_data_64),
    .rd_en   (valid[1]),
    .rd_addr ({2'b0, count[1][5:0]}),
    .rd_data (delay_64)
  );

  mde_fft_bf2ii u_bf2ii_1 (
    .in_re       (re3),
    .in_im       (im3),
    .delayed_re  (delay_64[15:0]),
    .delayed_im  (delay_64[31:16]),
    .combine     (combine[1]),
    .rotate      (rotate[0]),
    .out_re      (bf2_re),
    .out_im      (bf2_im),
    .feedback_re (bf2_feedback_re),
    .feedback_im (bf2_feedback_im)
  );

  always_ff @(posedge clk)
    if (valid[BF2]) begin
      write_address_64 <= {2'b0, count[BF2][5:0]};
      write_data_64 <= {bf2_feedback_im, bf2_feedback_re};
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_64 <= 1'b0;
    else
      write_64 <= valid[BF2];

  // twiddle W64^(n3 * (k1 + 2 * k2)) on output sample count / 4 + 16, its
  // exponent registered beside the BF2I output
  logic [5:0]         sample_1;
  logic [5:0]         exponent_1;
  logic signed [15:0] twiddle_1_re;
  logic signed [15:0] twiddle_1_im;

  assign sample_1 = count[BF1][7:2] + 6'd16;

  always_ff @(posedge clk)
    if (valid[BF1])
      exponent_1 <= sample_1[3:0] * {sample_1[4], sample_1[5]};

  mde_fft_twiddle u_twiddle_1 (
    .clk         (clk),
    .advance     (valid[BF2 +: TWIDDLE_1_STAGES]),
    .in_re       (bf2_re),
    .in_im       (bf2_im),
    .in_exponent (exponent_1),
    .out_re      (twiddle_1_re),
    .out_im      (twiddle_1_im)
  );

  // stage 2, BF2I: 32 words
  logic [31:0]        delay_32;
  logic signed [15:0] bf3_re;
  logic signed [15:0] bf3_im;
  logic signed [15:0] bf3_feedback_re;
  logic signed [15:0] bf3_feedback_im;

  mde_fft_delay #(.WORDS(32)) u_delay_32 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (valid[BF3]),
    .din     ({bf3_feedback_im, bf3_feedback_re}),
    .dout    (delay_32)
  );

  mde_fft_bf2i u_bf2i_2 (
    .in_re       (twiddle_1_re),
    .in_im       (twiddle_1_im),
    .delayed_re  (delay_32[15:0]),
    .delayed_im  (delay_32[31:16]),
    .combine     (combine[2]),
    .out_re      (bf3_re),
    .out_im      (bf3_im),
    .feedback_re (bf3_feedback_re),
    .feedback_im (bf3_feedback_im)
  );

  logic signed [15:0] re4;
  logic signed [15:0] im4;

  always_ff @(posedge clk)
    if (valid[BF3]) begin
      re4 <= bf3_re;
      im4 <= bf3_im;
    end

  // stage 2, BF2II: 16 words
  logic [31:0]        delay_16;
  logic signed [15:0] bf4_re;
  logic signed [15:0] bf4_im;
  logic signed [15:0] bf4_feedback_re;
  logic signed [15:0] bf4_feedback_im;

  mde_fft_delay #(.WORDS(16)) u_delay_16 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (valid[BF4]),
    .din     ({bf4_feedback_im, bf4_feedback_re}),
    .dout    (delay_16)
  );

  mde_fft_bf2ii u_bf2ii_2 (
    .in_re       (re4),
    .in_im       (im4),
    .delayed_re  (delay_16[15:0]),
    .delayed_im  (delay_16[31:16]),
    .combine     (combine[3]),
    .rotate      (rotate[1]),
    .out_re      (bf4_re),
    .out_im      (bf4_im),
    .feedback_re (bf4_feedback_re),
    .feedback_im (bf4_feedback_im)
  );

  // twiddle W16^(n3 * (k1 + 2 * k2)) on output sample count / 4 + 4
  logic [3:0]         sample_2;
  logic [3:0]         product_2;
  logic [5:0]         exponent_2;
  logic signed [15:0] twiddle_2_re;
  logic signed [15:0] twiddle_2_im;

  assign sample_2 = count[BF3][5:2] + 4'd4;
  assign product_2 = sample_2[1:0] * {sample_2[2], sample_2[3]};

  always_ff @(posedge clk)
    if (valid[BF3])
      exponent_2 <= {product_2, 2'b00};

  mde_fft_twiddle16 u_twiddle_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (valid[BF4 +: TWIDDLE_2_STAGES]),
    .in_re       (bf4_re),
    .in_im       (bf4_im),
    .in_exponent (exponent_2),
    .out_re      (twiddle_2_re),
    .out_im      (twiddle_2_im)
  );

  // stage 3, BF2I: 8 words
  logic [31:0]        delay_8;
  logic signed [15:0] bf5_re;
  logic signed [15:0] bf5_im;
  logic signed [15:0] bf5_feedback_re;
  logic signed [15:0] bf5_feedback_im;

  mde_fft_delay #(.WORDS(8)) u_delay_8 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (valid[BF5]),
    .din     ({bf5_feedback_im, bf5_feedback_re}),
    .dout    (delay_8)
  );

  mde_fft_bf2i u_bf2i_3 (
    .in_re       (twiddle_2_re),
    .in_im       (twiddle_2_im),
    .delayed_re  (delay_8[15:0]),
    .delayed_im  (delay_8[31:16]),
    .combine     (combine[4]),
    .out_re      (bf5_re),
    .out_im      (bf5_im),
    .feedback_re (bf5_feedback_re),
    .feedback_im (bf5_feedback_im)
  );

  logic signed [15:0] re6;
  logic signed [15:0] im6;

  always_ff @(posedge clk)
    if (valid[BF5]) begin
      re6 <= bf5_re;
      im6 <= bf5_im;
    end

  // stage 3, BF2II: 4 words
  logic [31:0]        delay_4;
  logic signed [15:0] bf6_re;
  logic signed [15:0] bf6_im;
  logic signed [15:0] bf6_feedback_re;
  logic signed [15:0] bf6_feedback_im;

  mde_fft_delay #(.WORDS(4)) u_delay_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (valid[BF6]),
    .din     ({bf6_feedback_im, bf6_feedback_re}),
    .dout    (delay_4)
  );

  mde_fft_bf2ii u_bf2ii_3 (
    .in_re       (re6),
    .in_im       (im6),
    .delayed_re  (delay_4[15:0]),
    .delayed_im  (delay_4[31:16]),
    .combine     (combine[5]),
    .rotate      (rotate[2]),
    .out_re      (bf6_re),
    .out_im      (bf6_im),
    .feedback_re (bf6_feedback_re),
    .feedback_im (bf6_feedback_im)
  );

  // Three more samples of delay put a block's first output with its last
  // sample, where a cut symbol is known, so the block's kind is final.
  logic [31:0] delayed_output;

  mde_fft_delay #(.WORDS(3)) u_delay_output (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (valid[BF6]),
    .din     ({bf6_im, bf6_re}),
    .dout    (delayed_output)
  );

  // outputs
  logic [7:0] output_position;
  logic       block_live;

  assign output_position = count[BF6] + 8'd1;

  always_ff @(posedge clk)
    if (valid[BF6]) begin
      fo_re <= delayed_output[15:0];
      fo_im <= delayed_output[31:16];
      fo_chan <= output_position[1:0];
      fo_bin <= bit_reverse(output_position[7:2]);
    end

  // outputs before the first block after reset belong to no block
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fo_valid <= 1'b0;
      fo_first <= 1'b0;
      fo_last <= 1'b0;
      fo_tag <= '0;
      block_live <= 1'b0;
    end else begin
      fo_valid <= valid[BF6] && (block_live || output_position == 8'd0);
      if (valid[BF6]) begin
        fo_first <= output_position == 8'd0;
        fo_last <= output_position == 8'd255;
        if (output_position == 8'd0) begin
          fo_tag <= final_tag;
          block_live <= 1'b1;
        end
      end
    end

endmodule
