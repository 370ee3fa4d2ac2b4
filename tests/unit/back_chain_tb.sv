`timescale 1ns/1ps

module back_chain_tb;
  import mde_pkg::*;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_BUNDLES = 8192;
  localparam int MAX_SETS = 256;
  localparam int MAX_RECORDS = 32768;
  localparam int RESET_FRAME = 6;
  localparam int RESET_CYCLES = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  ctx_t [1:0]   ctx_table = '0;

  logic         pil_valid = 1'b0;
  sym_tag_t     pil_tag = '0;
  logic [1:0]   pil_j = '0;
  logic [127:0] pil_x = '0;

  logic         bd_valid = 1'b0;
  logic         bd_ready;
  logic [1:0]   bd_kind = '0;
  sym_tag_t     bd_tag = '0;
  logic [5:0]   bd_d = '0;
  logic         bd_singular = 1'b0;
  logic [127:0] bd_x = '0;
  logic [5:0]   bd_singular_count = '0;

  logic         cf_valid;
  logic         cf_ready;
  sym_tag_t     cf_tag;
  logic [127:0] cf_coef;
  logic [63:0]  cf_angle;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;

  logic [31:0]  cnt_frames;
  logic [31:0]  cnt_errors;
  logic [31:0]  cnt_singular;
  logic [7:0]   last_code;
  logic [1:0]   ctx_retire;

  mde_phase u_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .pil_valid (pil_valid),
    .pil_tag   (pil_tag),
    .pil_j     (pil_j),
    .pil_x     (pil_x),
    .cf_valid  (cf_valid),
    .cf_ready  (cf_ready),
    .cf_tag    (cf_tag),
    .cf_coef   (cf_coef),
    .cf_angle  (cf_angle)
  );

  mde_back u_back (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ctx_table          (ctx_table),
    .bd_valid           (bd_valid),
    .bd_ready           (bd_ready),
    .bd_kind            (bd_kind),
    .bd_tag             (bd_tag),
    .bd_d               (bd_d),
    .bd_singular        (bd_singular),
    .bd_x               (bd_x),
    .bd_singular_count  (bd_singular_count),
    .cf_valid           (cf_valid),
    .cf_ready           (cf_ready),
    .cf_tag             (cf_tag),
    .cf_coef            (cf_coef),
    .cf_angle           (cf_angle),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .cfg_clear_counters (1'b0),
    .cnt_frames         (cnt_frames),
    .cnt_errors         (cnt_errors),
    .cnt_singular       (cnt_singular),
    .last_code          (last_code),
    .ctx_retire         (ctx_retire)
  );

  always #6 clk = !clk;

  logic [127:0] frames [MAX_FRAMES];
  logic [156:0] bundles [MAX_BUNDLES];
  logic [127:0] pilots [4*MAX_SETS];
  logic [13:0]  pilot_tags [MAX_SETS];
  logic [66:0]  records [MAX_RECORDS];
  logic [31:0]  count_word [1];
  int           frame_count;
  int           bundle_first [MAX_FRAMES + 1];
  int           set_first [MAX_FRAMES + 1];
  int           record_first [MAX_FRAMES + 1];
  int           set_frame [MAX_SETS];

  initial begin
    $readmemh("frame_frames.hex", frames);
    $readmemh("frame_bundles.hex", bundles);
    $readmemh("frame_pilots.hex", pilots);
    $readmemh("frame_pilot_tags.hex", pilot_tags);
    $readmemh("frame_records.hex", records);
    $readmemh("frame_count.hex", count_word);
    frame_count = int'(count_word[0]);
    if (frame_count <= RESET_FRAME + 1 || frame_count > MAX_FRAMES)
      $fatal(1, "back_chain: bad frame count %0d", frame_count);
    bundle_first[0] = 0;
    set_first[0] = 0;
    record_first[0] = 0;
    for (int f = 0; f < frame_count; f++) begin
      bundle_first[f + 1] = bundle_first[f] + int'(frames[f][127:112]);
      set_first[f + 1] = set_first[f] + int'(frames[f][111:96]);
      record_first[f + 1] = record_first[f] + int'(frames[f][63:48]);
      for (int k = set_first[f]; k < set_first[f + 1]; k++)
        set_frame[k] = f;
    end
  end

  // progress, restarted after the core reset in the middle of frame RESET_FRAME
  int  cycle = 0;
  int  started = 0;
  int  retired = 0;
  int  sent_sets = 0;
  int  transfer = 0;
  int  taken = 0;
  int  released = 0;
  int  offered = 0;
  int  received = 0;
  int  errors = 0;
  int  reset_left = 0;
  bit  reset_done = 1'b0;
  int  first_frame = 0;
  bit  restart;
  bit  go;

  function automatic bit frame_open(int f);
    return f < started;
  endfunction

  // reset of the core domain while frame RESET_FRAME is going out; the testbench
  // restarts from the next frame during the reset and drives in the first cycle after it
  assign restart = reset_left == 2;
  assign go = rst_n || reset_left == 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 3)
      rst_n <= 1'b1;
    if (!reset_done && received == record_first[RESET_FRAME] + 150) begin
      rst_n <= 1'b0;
      reset_left <= RESET_CYCLES;
      reset_done <= 1'b1;
    end else if (reset_left > 1) begin
      reset_left <= reset_left - 1;
    end else if (reset_left == 1) begin
      reset_left <= 0;
      rst_n <= 1'b1;
    end
  end

  always @(posedge clk)
    if (!rst_n && cycle > 3 && m_axis_tvalid !== 1'b0) begin
      $error("back_chain: tvalid %b in reset", m_axis_tvalid);
      errors <= errors + 1;
    end

  // no control output unknown once a reset edge has passed, in the reset as well
  always @(posedge clk)
    if (cycle > 1 && $isunknown({bd_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, ctx_retire, cnt_frames, cnt_errors,
                                 cnt_singular, last_code})) begin
      $error("back_chain: control output unknown");
      errors <= errors + 1;
    end

  // frames open in order; a frame takes its context entry once the frame two before it has retired
  always @(posedge clk) begin
    if (restart) begin
      first_frame <= RESET_FRAME + 1;
      started <= RESET_FRAME + 3;
      retired <= RESET_FRAME + 1;
      for (int f = RESET_FRAME + 1; f < RESET_FRAME + 3; f++)
        ctx_table[frames[f][45]] <= frames[f][44:0];
    end else begin
      if (|ctx_retire)
        retired <= retired + 1;
      if (go && started < frame_count && (started < first_frame + 2 || retired >= started - 1)) begin
        ctx_table[frames[started][45]] <= frames[started][44:0];
        started <= started + 1;
      end
    end
  end

  // pilots: a set begins once the previous one was taken, at most three sets ahead of the rotator
  always @(posedge clk) begin
    pil_valid <= 1'b0;
    if (u_phase.start)
      taken <= taken + 1;
    if (cf_valid && cf_ready)
      released <= released + 1;
    if (restart) begin
      sent_sets <= set_first[RESET_FRAME + 1];
      taken <= set_first[RESET_FRAME + 1];
      released <= set_first[RESET_FRAME + 1];
      transfer <= 0;
    end else if (go && sent_sets < set_first[frame_count] && frame_open(set_frame[sent_sets]) &&
                 (transfer != 0 || (taken == sent_sets && released >= sent_sets - 2)) &&
                 (reset_left == 1 || $urandom_range(0, 99) < 70)) begin
      pil_valid <= 1'b1;
      pil_j <= 2'(transfer);
      pil_tag <= pilot_tags[sent_sets];
      pil_x <= pilots[4*sent_sets + transfer];
      if (transfer == 3) begin
        transfer <= 0;
        sent_sets <= sent_sets + 1;
      end else begin
        transfer <= transfer + 1;
      end
    end
  end

  // bundles
  int bundle_frame = 0;

  always @(posedge clk) begin
    if (bd_valid && bd_ready)
      bd_valid <= 1'b0;
    if (restart) begin
      offered <= bundle_first[RESET_FRAME + 1];
      bundle_frame <= RESET_FRAME + 1;
      bd_valid <= 1'b0;
    end else if (go && (!bd_valid || bd_ready) && offered < bundle_first[frame_count] && frame_open(bundle_frame) &&
                 (reset_left == 1 || $urandom_range(0, 99) < 85)) begin
      bd_valid <= 1'b1;
      bd_kind <= bundles[offered][156:155];
      bd_tag <= bundles[offered][154:141];
      bd_d <= bundles[offered][140:135];
      bd_singular <= bundles[offered][134];
      bd_singular_count <= bundles[offered][133:128];
      bd_x <= bundles[offered][127:0];
      offered <= offered + 1;
      if (offered + 1 == bundle_first[bundle_frame + 1])
        bundle_frame <= bundle_frame + 1;
    end
  end

  // records, and the counters of the frames after the reset
  int frames_ok = 0;
  int frames_bad = 0;
  int singular_sum = 0;
  int last = 0;

  always @(posedge clk) begin
    m_axis_tready <= $urandom_range(0, 99) < 75;
    if (restart) begin
      received <= record_first[RESET_FRAME + 1];
      frames_ok <= 0;
      frames_bad <= 0;
      singular_sum <= 0;
      last <= 0;
    end else if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (received >= record_first[frame_count] || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== records[received]) begin
        $error("back_chain: record %0d got user %0d last %0d data %h, expected %h", received, m_axis_tuser, m_axis_tlast,
               m_axis_tdata, records[received]);
        errors <= errors + 1;
      end
      if (m_axis_tlast) begin
        frames_ok <= frames_ok + int'(m_axis_tdata[7:0] == 8'd0);
        frames_bad <= frames_bad + int'(m_axis_tdata[7:0] != 8'd0);
        singular_sum <= singular_sum + int'(m_axis_tdata[21:16]);
        last <= int'(m_axis_tdata[7:0]);
      end
      received <= received + 1;
    end
  end

  initial begin
    while (!(reset_done && received == record_first[frame_count]) && cycle < 400000)
      @(posedge clk);
    repeat (10) @(posedge clk);
    if (!reset_done || received != record_first[frame_count])
      $fatal(1, "back_chain: FAIL, %0d of %0d records after %0d cycles", received, record_first[frame_count], cycle);
    if ({cnt_frames, cnt_errors, cnt_singular, last_code} !== {32'(frames_ok), 32'(frames_bad), 32'(singular_sum), 8'(last)}) begin
      $error("back_chain: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", cnt_frames, cnt_errors, cnt_singular, last_code,
             frames_ok, frames_bad, singular_sum, last);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "back_chain: FAIL, %0d errors", errors);
    $display("back_chain: PASS, %0d frames, %0d records, core reset in frame %0d, %0d cycles", frame_count,
             record_first[frame_count], RESET_FRAME, cycle);
    $finish;
  end

endmodule
