`timescale 1ns/1ps

module back_egress_tb;
  import mde_pkg::*;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_ITEMS = 32768;
  localparam int STEADY_FRAMES = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  ctx_t [1:0]  ctx_table = '0;
  logic        cfg_clear_counters = 1'b0;

  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [1:0]  ev_kind = '0;
  sym_tag_t    ev_tag = '0;
  logic [5:0]  ev_d = '0;
  logic [1:0]  ev_stream = '0;
  logic        ev_singular = 1'b0;
  logic        ev_total = 1'b0;
  logic [63:0] ev_data = '0;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;

  logic [1:0]  ctx_retire;
  logic [31:0] cnt_frames;
  logic [31:0] cnt_errors;
  logic [31:0] cnt_singular;
  logic [7:0]  last_code;
  logic        error_seen;

  mde_egress dut (.*);

  always #6 clk = !clk;

  logic [127:0] frames [MAX_FRAMES];
  logic [89:0]  measured [MAX_ITEMS];
  logic [66:0]  records [MAX_ITEMS];
  logic [31:0]  count_word [1];
  int           frame_count;
  int           in_total = 0;
  int           out_total = 0;
  int           in_first [MAX_FRAMES + 1];

  initial begin
    $readmemh("frame_frames.hex", frames);
    $readmemh("frame_measured.hex", measured);
    $readmemh("frame_records.hex", records);
    $readmemh("frame_count.hex", count_word);
    frame_count = int'(count_word[0]);
    if (frame_count <= STEADY_FRAMES || frame_count > MAX_FRAMES)
      $fatal(1, "back_egress: bad frame count %0d", frame_count);
    for (int f = 0; f < frame_count; f++) begin
      in_first[f] = in_total;
      in_total += int'(frames[f][79:64]);
      out_total += int'(frames[f][63:48]);
    end
    in_first[frame_count] = in_total;
  end

  int  cycle = 0;
  int  offered = 0;
  int  frame = 0;
  int  received = 0;
  int  retired = 0;
  int  errors = 0;
  bit  steady = 1'b0;
  int  steady_cycles = 0;

  // the last frames run with the output always ready and an item offered every cycle
  always @(posedge clk)
    if (steady && m_axis_tready) begin
      steady_cycles <= steady_cycles + 1;
      if (ev_valid && !ev_ready && steady_cycles > 2) begin
        $error("back_egress: item %0d held back with the output always ready", offered - 1);
        errors <= errors + 1;
      end
    end

  // items in; a frame takes its context entry once the frame two before it has retired
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ev_valid && ev_ready)
      ev_valid <= 1'b0;
    if (rst_n && (!ev_valid || ev_ready) && offered < in_total && (steady || $urandom_range(0, 99) < 85)) begin
      if (offered == in_first[frame]) begin
        if (frame < 2 || retired >= frame - 1) begin
          ctx_table[frames[frame][45]] <= frames[frame][44:0];
          frame <= frame + 1;
          if (frame == frame_count - STEADY_FRAMES)
            steady <= 1'b1;
        end
      end else begin
        ev_valid <= 1'b1;
        ev_kind <= measured[offered][89:88];
        ev_tag <= measured[offered][87:74];
        ev_d <= measured[offered][73:68];
        ev_stream <= measured[offered][67:66];
        ev_singular <= measured[offered][65];
        ev_total <= measured[offered][64];
        ev_data <= measured[offered][63:0];
        offered <= offered + 1;
      end
    end
  end

  // no control output unknown once a reset edge has passed
  always @(posedge clk)
    if (cycle > 1 && $isunknown({ev_ready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, ctx_retire, cnt_frames, cnt_errors,
                                 cnt_singular, last_code})) begin
      $error("back_egress: control output unknown");
      errors <= errors + 1;
    end

  // records out
  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (received >= out_total || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== records[received]) begin
        $error("back_egress: record %0d got user %0d last %0d data %h, expected %h", received, m_axis_tuser, m_axis_tlast,
               m_axis_tdata, records[received]);
        errors <= errors + 1;
      end
      received <= received + 1;
    end
  end

  // counters and retirement, checked every cycle against their rule
  logic        sent_ref = 1'b0;
  logic [2:0]  code_ref = '0;
  logic [5:0]  singular_ref = '0;
  logic        ctx_ref = 1'b0;
  logic        clear_seen_ref = 1'b0;
  logic [31:0] frames_ref = '0;
  logic [31:0] errors_ref = '0;
  logic [31:0] singular_total_ref = '0;
  logic [7:0]  last_code_ref = '0;
  int          status_frame = 0;

  always @(posedge clk) begin
    logic clear;
    sent_ref <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    code_ref <= m_axis_tdata[2:0];
    singular_ref <= m_axis_tdata[21:16];
    ctx_ref <= frames[status_frame][45];
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
      status_frame <= status_frame + 1;
    clear_seen_ref <= cfg_clear_counters;
    clear = cfg_clear_counters && !clear_seen_ref;
    if (clear) begin
      frames_ref <= 32'(sent_ref && code_ref == 3'd0);
      errors_ref <= 32'(sent_ref && code_ref != 3'd0);
      singular_total_ref <= sent_ref ? 32'(singular_ref) : 32'd0;
    end else if (sent_ref) begin
      frames_ref <= frames_ref + 32'(code_ref == 3'd0);
      errors_ref <= errors_ref + 32'(code_ref != 3'd0);
      singular_total_ref <= singular_total_ref + 32'(singular_ref);
    end
    if (sent_ref)
      last_code_ref <= 8'(code_ref);
    if (rst_n && cycle > 3 && {cnt_frames, cnt_errors, cnt_singular, last_code} !== {frames_ref, errors_ref, singular_total_ref, last_code_ref}) begin
      $error("back_egress: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", cnt_frames, cnt_errors, cnt_singular, last_code,
             frames_ref, errors_ref, singular_total_ref, last_code_ref);
      errors <= errors + 1;
    end
    if (rst_n && ctx_retire !== (sent_ref ? 2'(1) << ctx_ref : 2'd0)) begin
      $error("back_egress: ctx_retire %b after a status record of context %0d (sent %0d)", ctx_retire, ctx_ref, sent_ref);
      errors <= errors + 1;
    end
    if (sent_ref)
      retired <= retired + 1;

  end

  // clear_counters as the configuration domain holds it, two core cycles; every
  // other clear is aimed at a status record so that the count lands in its first
  // or its second cycle
  int clear_left = 0;
  int clear_wait = 300;
  int clears = 0;
  bit aimed = 1'b0;
  bit aim_late = 1'b0;

  always @(posedge clk) begin
    if (clear_left > 0) begin
      clear_left <= clear_left - 1;
      cfg_clear_counters <= clear_left > 1;
    end
    m_axis_tready <= steady || $urandom_range(0, 99) < 70;
    if (aim_late) begin
      cfg_clear_counters <= 1'b1;
      clear_left <= 2;
      aim_late <= 1'b0;
    end else if (aimed) begin
      if (m_axis_tvalid && m_axis_tlast && !m_axis_tready) begin
        m_axis_tready <= 1'b1;
        aimed <= 1'b0;
        if (clears % 4 == 1) begin
          cfg_clear_counters <= 1'b1;
          clear_left <= 2;
        end else begin
          aim_late <= 1'b1;
        end
      end
    end else if (clear_left == 0 && clear_wait > 0) begin
      clear_wait <= clear_wait - 1;
    end else if (clear_left == 0) begin
      clears <= clears + 1;
      clear_wait <= $urandom_range(50, 900);
      if (clears % 2 == 1 && !steady) begin
        aimed <= 1'b1;
      end else begin
        cfg_clear_counters <= 1'b1;
        clear_left <= 2;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (received < out_total && cycle < 20 * out_total + 1000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (received != out_total)
      $fatal(1, "back_egress: FAIL, %0d of %0d records", received, out_total);
    if (errors != 0)
      $fatal(1, "back_egress: FAIL, %0d errors", errors);
    $display("back_egress: PASS, %0d frames, %0d records, %0d clears, no item held back in %0d cycles with the output always ready",
             frame_count, out_total, clears, steady_cycles);
    $finish;
  end

endmodule
