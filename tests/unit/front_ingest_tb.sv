`timescale 1ns/1ps
module front_ingest_tb;
  import mde_pkg::*;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_FRAMES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // a hang fails instead of running on
  initial begin
    #4_000_000;
    $fatal(1, "FAIL front_ingest: watchdog");
  end

  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        cfg_enable;
  logic        cfg_ready;
  logic        inv_done;
  logic        inv_ctx;
  logic [1:0]  ctx_retire;
  ctx_t [1:0]  ctx_table;
  logic        frame_active;
  logic        smp_valid;
  logic [15:0] smp_re;
  logic [15:0] smp_im;
  logic        smp_first;
  sym_tag_t    smp_tag;
  logic        smp_drop;
  logic        fft_ready;

  mde_ingest dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .cfg_enable        (cfg_enable),
    .cfg_ready         (cfg_ready),
    .cfg_points_enable (1'b1),
    .cfg_threshold     (16'h1234),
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

  logic [36:0] beats [MAX_BEATS];
  logic [47:0] samples [MAX_BEATS];
  logic [45:0] frames [MAX_FRAMES];
  logic [31:0] counts [3];
  int beat_count;
  int sample_count;
  int frame_count;

  int cycle = 0;
  int beat_index = 0;
  int received = 0;
  int errors = 0;
  int accepted = 0;
  int retired = 0;
  int inverses = 0;
  int ends = 0;
  int block_count = 0;
  sym_tag_t block_tag;
  int inverse_due [2];
  int retire_due [2];
  int gapless_first = -1;
  int gapless_last = -1;
  int gapless_beats = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // trained frames before frame f
  function automatic int trained_before(input int f);
    trained_before = 0;
    for (int k = 0; k < f; k++)
      trained_before += int'(frames[k][45]);
  endfunction

  // port and sample checks, and the array and egress stand-ins' bookkeeping
  always @(posedge clk) begin
    if (!rst_n && s_axis_tready) begin
      errors <= errors + 1;
      $display("FAIL tready high in reset");
    end
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      if (beats[beat_index][36]) begin
        if (!cfg_enable || !cfg_ready) begin
          errors <= errors + 1;
          $display("FAIL descriptor %0d taken while disabled", accepted);
        end
        if (accepted - retired > 1) begin
          errors <= errors + 1;
          $display("FAIL descriptor %0d taken with both contexts busy", accepted);
        end
        if (inverses < trained_before(accepted)) begin
          errors <= errors + 1;
          $display("FAIL descriptor %0d taken before the previous inverse", accepted);
        end
      end
      if (beats[beat_index][36] || beats[beat_index][35])
        accepted <= accepted + 1;
      if (beats[beat_index][34]) begin
        if (gapless_first < 0)
          gapless_first <= cycle;
        gapless_last <= cycle;
        gapless_beats <= gapless_beats + 1;
      end
    end
    if (rst_n && smp_valid && fft_ready) begin
      if (received >= sample_count || {smp_drop, smp_first, smp_first ? smp_tag : sym_tag_t'(samples[received][45:32]), smp_im, smp_re} !== samples[received]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("FAIL sample %0d: %h expected %h", received, {smp_drop, smp_first, smp_tag, smp_im, smp_re}, samples[received]);
      end
      received <= received + 1;
      if (smp_first) begin
        block_tag <= smp_tag;
        block_count <= 1;
        if (smp_tag.kind == KIND_END) begin
          if (ctx_table[smp_tag.ctx] !== frames[ends][44:0]) begin
            errors <= errors + 1;
            $display("FAIL frame %0d context %h expected %h", ends, ctx_table[smp_tag.ctx], frames[ends][44:0]);
          end
          ends <= ends + 1;
          retire_due[smp_tag.ctx] <= cycle + 50 + int'($urandom_range(0, 1500));
        end
      end else begin
        block_count <= block_count + 1;
        if (block_count == 255 && block_tag.kind == KIND_TRAIN && block_tag.index == 8'd3 && !smp_drop)
          inverse_due[block_tag.ctx] <= cycle + int'($urandom_range(1, 2500));
      end
    end
  end

  // inverse and retire pulses; a retire never overtakes its frame's inverse
  always @(negedge clk) begin
    inv_done = 1'b0;
    ctx_retire = 2'b00;
    for (int c = 0; c < 2; c++) begin
      if (inverse_due[c] >= 0 && cycle >= inverse_due[c] && !inv_done) begin
        inv_done = 1'b1;
        inv_ctx = 1'(c);
        inverses++;
        inverse_due[c] = -1;
      end
      if (retire_due[c] >= 0 && cycle >= retire_due[c] && inverse_due[c] < 0) begin
        ctx_retire[c] = 1'b1;
        retired++;
        retire_due[c] = -1;
      end
    end
  end

  // the FFT stalls at random, for a few cycles or many
  always @(negedge clk)
    if (gapless_beats > 0 && gapless_last == cycle - 1)
      fft_ready = 1'b1;
    else
      fft_ready = ($urandom_range(0, 9) < 8) || ($urandom_range(0, 99) == 0);

  // configuration: disabled at first, and one configuration reset in mid-traffic
  always @(negedge clk) begin
    cfg_enable = (cycle > 300);
    cfg_ready = !(cycle > 9000 && cycle < 9400);
  end

  initial begin
    for (int k = 0; k < 3; k++)
      counts[k] = '0;
    $readmemh("counts.hex", counts);
    beat_count = int'(counts[0]);
    sample_count = int'(counts[1]);
    frame_count = int'(counts[2]);
    if (beat_count == 0)
      $fatal(1, "FAIL no vectors");
    $readmemh("beats.hex", beats);
    $readmemh("samples.hex", samples);
    $readmemh("frames.hex", frames);
    inverse_due[0] = -1;
    inverse_due[1] = -1;
    retire_due[0] = -1;
    retire_due[1] = -1;
    inv_ctx = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // beats change on the falling edge; tready is sampled there for the next rising edge
    for (int n = 0; n < beat_count; n++) begin
      if (!beats[n][34] && $urandom_range(0, 7) == 0) begin
        s_axis_tvalid = 1'b0;
        repeat ($urandom_range(1, 4)) @(negedge clk);
      end
      beat_index = n;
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

    while ((received < sample_count || retired < frame_count) && cycle < 200000)
      @(negedge clk);
    repeat (10) @(negedge clk);
    if (received != sample_count || ends != frame_count)
      $display("FAIL %0d samples and %0d frames, expected %0d and %0d", received, ends, sample_count, frame_count);
    if (frame_active)
      $display("FAIL frame_active after every frame retired");
    if (gapless_last - gapless_first != gapless_beats - 1)
      $display("FAIL %0d beats of the gapless frame took %0d cycles", gapless_beats, gapless_last - gapless_first + 1);
    $display("front_ingest: %0d beats, %0d samples, %0d frames, gapless frame %0d beats in %0d cycles, %0d errors",
             beat_count, received, ends, gapless_beats, gapless_last - gapless_first + 1, errors);
    if (errors != 0 || received != sample_count || ends != frame_count || frame_active
        || gapless_last - gapless_first != gapless_beats - 1)
      $fatal(1, "FAIL front_ingest");
    $display("PASS front_ingest");
    $finish;
  end

endmodule
