`timescale 1ns/1ps
module front_chain_tb;
  import mde_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_ENTRIES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // a hang fails instead of running on
  initial begin
    #8_000_000;
    $fatal(1, "FAIL front_chain: watchdog");
  end

  // ingress
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;

  // between the units
  logic             inv_done;
  logic             inv_ctx;
  logic [1:0]       ctx_retire;
  ctx_t [1:0]       ctx_table;
  logic             frame_active;
  logic             smp_valid;
  logic [15:0]      smp_re;
  logic [15:0]      smp_im;
  logic             smp_first;
  sym_tag_t         smp_tag;
  logic             smp_drop;
  logic             fft_ready;
  logic             fo_valid;
  logic [15:0]      fo_re;
  logic [15:0]      fo_im;
  logic [1:0]       fo_chan;
  logic [5:0]       fo_bin;
  logic             fo_first;
  logic             fo_last;
  sym_tag_t         fo_tag;
  logic             data_sink_ready;
  logic             rq_valid;
  sym_tag_t         rq_tag;
  logic             rq_half;
  logic             rq_pilots_ready;
  logic             rq_full;
  logic             rq_pop;
  logic             ro_rd_en;
  logic [8:0]       ro_rd_addr;
  logic [31:0]      ro_rd_data;
  logic [3:0]       ch_wr_en;
  logic [8:0]       ch_wr_addr;
  logic [3:0][31:0] ch_wr_data;
  logic             ch_rd_en;
  logic [8:0]       ch_rd_addr;
  logic [3:0][31:0] bank_rd_data;
  logic             combine_grant;
  logic             h_ready;
  logic             h_ctx;

  mde_ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .cfg_enable        (1'b1),
    .cfg_ready         (1'b1),
    .cfg_points_enable (1'b1),
    .cfg_threshold     (16'h0040),
    .inv_done          (inv_done),
    .inv_ctx           (inv_ctx),
    .ctx_retire        (ctx_retire),
    .ctx_table         (ctx_table),
    .frame_active      (frame_active),
    .smp_valid         (smp_valid),
    .smp_re            (smp_re),
    .smp_im            (smp_im),
    .smp_first         (smp_first),
    .smp_tag           (smp_tag),
    .smp_drop          (smp_drop),
    .fft_ready         (fft_ready)
  );

  mde_fft u_fft (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .smp_valid       (smp_valid),
    .smp_re          (smp_re),
    .smp_im          (smp_im),
    .smp_first       (smp_first),
    .smp_tag         (smp_tag),
    .smp_drop        (smp_drop),
    .fft_ready       (fft_ready),
    .fo_valid        (fo_valid),
    .fo_re           (fo_re),
    .fo_im           (fo_im),
    .fo_chan         (fo_chan),
    .fo_bin          (fo_bin),
    .fo_first        (fo_first),
    .fo_last         (fo_last),
    .fo_tag          (fo_tag),
    .data_sink_ready (data_sink_ready)
  );

  mde_reorder u_reorder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .fo_valid        (fo_valid),
    .fo_re           (fo_re),
    .fo_im           (fo_im),
    .fo_chan         (fo_chan),
    .fo_bin          (fo_bin),
    .fo_first        (fo_first),
    .fo_last         (fo_last),
    .fo_tag          (fo_tag),
    .data_sink_ready (data_sink_ready),
    .rq_valid        (rq_valid),
    .rq_tag          (rq_tag),
    .rq_half         (rq_half),
    .rq_pilots_ready (rq_pilots_ready),
    .rq_full         (rq_full),
    .rq_pop          (rq_pop),
    .ro_rd_en        (ro_rd_en),
    .ro_rd_addr      (ro_rd_addr),
    .ro_rd_data      (ro_rd_data)
  );

  mde_chest u_chest (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .fo_valid      (fo_valid),
    .fo_re         (fo_re),
    .fo_im         (fo_im),
    .fo_chan       (fo_chan),
    .fo_bin        (fo_bin),
    .fo_first      (fo_first),
    .fo_last       (fo_last),
    .fo_tag        (fo_tag),
    .ch_wr_en      (ch_wr_en),
    .ch_wr_addr    (ch_wr_addr),
    .ch_wr_data    (ch_wr_data),
    .ch_rd_en      (ch_rd_en),
    .ch_rd_addr    (ch_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .combine_grant (combine_grant),
    .h_ready       (h_ready),
    .h_ctx         (h_ctx)
  );

  mde_sram_512x32 u_bank0 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[0]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[0]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[0]));
  mde_sram_512x32 u_bank1 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[1]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[1]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[1]));
  mde_sram_512x32 u_bank2 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[2]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[2]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[2]));
  mde_sram_512x32 u_bank3 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[3]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[3]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[3]));

  function automatic logic [31:0] bank_word(input logic [1:0] bank, input logic [8:0] address);
    case (bank)
      2'd0: bank_word = u_bank0.u_macro.mem[address];
      2'd1: bank_word = u_bank1.u_macro.mem[address];
      2'd2: bank_word = u_bank2.u_macro.mem[address];
      default: bank_word = u_bank3.u_macro.mem[address];
    endcase
  endfunction

  logic [36:0] beats [MAX_BEATS];
  logic [36:0] prefix [MAX_BEATS];
  logic [13:0] entries [MAX_ENTRIES];
  logic [31:0] words [MAX_WORDS];
  logic [43:0] h_words [MAX_WORDS];
  logic [31:0] counts [5];
  int prefix_count;
  int beat_count;
  int entry_count;
  int word_count;
  int h_count;

  int cycle = 0;
  int errors = 0;
  int popped = 0;
  int words_checked = 0;
  int h_checked = 0;
  int frames_inverted = 0;
  logic [1:0] inverse_ready = 2'b00;

  always @(posedge clk)
    cycle <= cycle + 1;

  // array: grants the combination, checks H, inverts in 900 cycles
  initial begin
    int next_h;
    combine_grant = 1'b1;
    inv_done = 1'b0;
    inv_ctx = 1'b0;
    next_h = 0;
    forever begin
      @(negedge clk);
      if (h_ready) begin
        combine_grant = 1'b0;
        repeat (2) @(negedge clk);
        while (next_h < h_count && h_words[next_h][43] == h_ctx) begin
          if (bank_word(h_words[next_h][42:41], h_words[next_h][40:32]) !== h_words[next_h][31:0]) begin
            errors++;
            if (errors < 10)
              $display("FAIL H bank %0d address %0d: %h expected %h", h_words[next_h][42:41], h_words[next_h][40:32],
                       bank_word(h_words[next_h][42:41], h_words[next_h][40:32]), h_words[next_h][31:0]);
          end
          h_checked++;
          next_h++;
          if (next_h % 832 == 0)
            break;
        end
        repeat (900) @(negedge clk);
        inv_done = 1'b1;
        inv_ctx = h_ctx;
        inverse_ready[h_ctx] = 1'b1;
        frames_inverted++;
        @(negedge clk);
        inv_done = 1'b0;
        combine_grant = 1'b1;
      end
    end
  end

  // array and egress: every queue entry against the model; a frame retires after its END
  initial begin
    int word;
    logic [13:0] tag;
    rq_pop = 1'b0;
    ro_rd_en = 1'b0;
    ro_rd_addr = '0;
    ctx_retire = 2'b00;
    word = 0;
    wait (entry_count != 0);
    for (int e = 0; e < entry_count; e++) begin
      @(negedge clk);
      while (!rq_valid)
        @(negedge clk);
      tag = rq_tag;
      if (tag !== entries[e]) begin
        errors++;
        $display("FAIL entry %0d: tag %h expected %h", e, tag, entries[e]);
      end
      if (rq_tag.kind == KIND_DATA) begin
        while (!inverse_ready[rq_tag.ctx] || !rq_full)
          @(negedge clk);
        for (int k = 0; k < 258; k++) begin
          if (k >= 2) begin
            if (ro_rd_data !== words[word]) begin
              errors++;
              if (errors < 10)
                $display("FAIL entry %0d word %0d: %h expected %h", e, k - 2, ro_rd_data, words[word]);
            end
            word++;
            words_checked++;
          end
          ro_rd_en = (k < 256);
          ro_rd_addr = {rq_half, 8'(k)};
          @(negedge clk);
        end
      end
      rq_pop = 1'b1;
      @(negedge clk);
      rq_pop = 1'b0;
      popped++;
      if (tag[12:11] == KIND_END) begin
        inverse_ready[tag[13]] = 1'b0;
        repeat (20) @(negedge clk);
        ctx_retire[tag[13]] = 1'b1;
        @(negedge clk);
        ctx_retire = 2'b00;
      end
    end
  end

  initial begin
    for (int k = 0; k < 5; k++)
      counts[k] = '0;
    $readmemh("counts.hex", counts);
    beat_count = int'(counts[0]);
    word_count = int'(counts[2]);
    h_count = int'(counts[3]);
    prefix_count = int'(counts[4]);
    if (beat_count == 0)
      $fatal(1, "FAIL no vectors");
    $readmemh("beats.hex", beats);
    $readmemh("entries.hex", entries);
    $readmemh("words.hex", words);
    $readmemh("h_words.hex", h_words);
    $readmemh("prefix.hex", prefix);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // a frame cut by a core reset in mid-traffic; its remains must not show
    for (int n = 0; n < prefix_count; n++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = prefix[n][33];
      s_axis_tlast = prefix[n][32];
      s_axis_tdata = prefix[n][31:0];
      #1;
      while (!s_axis_tready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
    end
    #2;
    rst_n = 1'b0;
    #1;
    if (s_axis_tready)
      $display("FAIL tready high in reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    entry_count = int'(counts[1]);

    // the first beat after the reset is presented at once
    for (int n = 0; n < beat_count; n++) begin
      if (!beats[n][34] && $urandom_range(0, 15) == 0) begin
        s_axis_tvalid = 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beats[n][33];
      s_axis_tlast = beats[n][32];
      s_axis_tdata = beats[n][31:0];
      #1;
      while (!s_axis_tready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;

    // nothing follows the last frame: its END block alone must flush it
    while (popped < entry_count && cycle < 400000)
      @(negedge clk);
    repeat (50) @(negedge clk);
    if (popped != entry_count || words_checked != word_count || h_checked != h_count)
      $display("FAIL %0d entries, %0d words, %0d H words, expected %0d, %0d and %0d", popped, words_checked, h_checked,
               entry_count, word_count, h_count);
    if (frame_active)
      $display("FAIL frame_active after every frame retired");
    $display("front_chain: %0d beats, %0d entries, %0d FFT words and %0d H words checked, %0d frames inverted, %0d errors",
             beat_count, popped, words_checked, h_checked, frames_inverted, errors);
    if (prefix_count == 0)
      $display("FAIL no reset in mid-traffic");
    if (errors != 0 || prefix_count == 0 || popped != entry_count || words_checked != word_count || h_checked != h_count || frame_active)
      $fatal(1, "FAIL front_chain");
    $display("PASS front_chain");
    $finish;
  end

endmodule
