module mde_ingest
  import mde_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [31:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tuser,

  input  logic          cfg_enable,
  input  logic          cfg_ready,
  input  logic          cfg_points_enable,
  input  logic [15:0]   cfg_threshold,
  input  logic          inv_done,
  input  logic          inv_ctx,
  input  logic [1:0]    ctx_retire,
  output ctx_t [1:0]    ctx_table,
  output logic          frame_active,

  output logic          smp_valid,
  output logic [15:0]   smp_re,
  output logic [15:0]   smp_im,
  output logic          smp_first,
  output sym_tag_t      smp_tag,
  output logic          smp_drop,
  input  logic          fft_ready
);

  localparam int SYMBOL_BEATS = 320;
  localparam int GUARD_BEATS = 64;
  localparam int DEPTH = 2;

  // One item per kept beat or frame end: a sample, and after it, if flush is
  // set, pad zeros that complete a cut block and the frame's END block.
  typedef struct packed {
    logic       has_sample;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic       first;
    logic       flush;
    logic [8:0] pad;
    sym_tag_t   tag;
  } item_t;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    PENDING
  } state_t;

  // frame state
  state_t     state;
  logic       ready;
  logic [7:0] skip_left;
  logic [8:0] beat;
  logic [8:0] symbol;
  logic [7:0] symbol_count;
  logic       frame_ctx;
  logic       next_ctx;
  logic [7:0] sequence_number;
  logic [1:0] ctx_busy;
  logic       inverse_pending;
  logic       inverse_ctx;
  logic [31:0] pending_data;
  logic       pending_last;

  // inverse and retire pulses, registered because they cross the core
  logic       inverse_done;
  logic       inverse_done_ctx;
  logic [1:0] retire;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      inverse_done <= 1'b0;
      inverse_done_ctx <= 1'b0;
      retire <= '0;
    end else begin
      inverse_done <= inv_done;
      inverse_done_ctx <= inv_ctx;
      retire <= ctx_retire;
    end

  // queue towards the FFT
  item_t                    queue [DEPTH];
  logic [$clog2(DEPTH)-1:0] queue_head;
  logic [$clog2(DEPTH)-1:0] queue_tail;
  logic [$clog2(DEPTH):0]   queue_count;
  logic                     push;
  item_t                    push_item;
  logic                     pop;

  // The port shows tready on a descriptor only when it can be accepted. The
  // configuration inputs gate it directly, so that a disable or a configuration
  // reset takes effect in the same cycle.
  logic take;
  logic descriptor_allowed;

  assign descriptor_allowed = cfg_enable && cfg_ready && !ctx_busy[next_ctx] && !inverse_pending;
  assign s_axis_tready = ready && (state != IDLE || (cfg_enable && cfg_ready));
  assign take = s_axis_tvalid && s_axis_tready;

  // descriptor fields and checks
  logic [31:0] descriptor;
  logic        descriptor_last;
  logic        descriptor_legal;
  logic        descriptor_event;
  logic        pending_accept;

  assign pending_accept = (state == PENDING) && descriptor_allowed && queue_count != ($clog2(DEPTH) + 1)'(DEPTH);
  assign descriptor_event = (state == IDLE && take && s_axis_tuser) || pending_accept;
  assign descriptor = (state == PENDING) ? pending_data : s_axis_tdata;
  assign descriptor_last = (state == PENDING) ? pending_last : s_axis_tlast;
  assign descriptor_legal = descriptor[7:0] != 8'd0 && descriptor[18:16] <= MOD_QAM256 && descriptor[21:19] <= MOD_QAM256
                            && descriptor[24:22] <= MOD_QAM256 && descriptor[27:25] <= MOD_QAM256;

  // beat position in an open frame
  logic kept;
  logic computed_last;
  logic training_complete;
  logic [7:0] data_complete;
  logic [8:0] cut_pad;
  sym_tag_t   block_tag;
  sym_tag_t   end_tag;

  assign kept = (skip_left == 8'd0) && (beat >= 9'(GUARD_BEATS));
  assign computed_last = (skip_left == 8'd0) && (symbol == 9'(symbol_count) + 9'd3) && (beat == 9'(SYMBOL_BEATS - 1));
  assign training_complete = (symbol >= 9'd4);
  assign data_complete = training_complete ? 8'(symbol - 9'd4) : 8'd0;

  // a symbol cut after its first kept beat is completed with zeros
  assign cut_pad = (skip_left == 8'd0 && beat > 9'(GUARD_BEATS)) ? 9'(SYMBOL_BEATS) - beat : 9'd0;

  always_comb begin
    block_tag.ctx = frame_ctx;
    block_tag.kind = training_complete ? KIND_DATA : KIND_TRAIN;
    block_tag.index = training_complete ? data_complete : 8'(symbol);
    block_tag.code = CODE_OK;
    end_tag.ctx = frame_ctx;
    end_tag.kind = KIND_END;
    end_tag.index = data_complete;
    end_tag.code = CODE_OK;
  end

  // events of the beat taken at the port
  logic frame_end;
  logic frame_start;
  logic clear_inverse;

  always_comb begin
    push = 1'b0;
    push_item = '0;
    push_item.sample_i = s_axis_tdata[11:0];
    push_item.sample_q = s_axis_tdata[27:16];
    frame_end = 1'b0;
    frame_start = 1'b0;
    clear_inverse = 1'b0;

    if (descriptor_event) begin
      push_item.tag = end_tag;
      push_item.tag.ctx = next_ctx;
      push_item.tag.index = 8'd0;
      push_item.flush = 1'b1;
      if (!descriptor_legal) begin
        push = 1'b1;
        push_item.tag.code = CODE_BAD_DESCRIPTOR;
      end else if (descriptor_last) begin
        push = 1'b1;
        push_item.tag.code = CODE_EARLY_LAST;
      end else begin
        frame_start = 1'b1;
      end
    end else if (state == OPEN && take) begin
      push_item.tag = end_tag;
      push_item.pad = cut_pad;
      if (s_axis_tuser) begin
        push = 1'b1;
        push_item.flush = 1'b1;
        push_item.tag.code = CODE_USER_INSIDE;
        frame_end = 1'b1;
        clear_inverse = !training_complete;
      end else if (computed_last) begin
        push = 1'b1;
        push_item.has_sample = 1'b1;
        push_item.flush = 1'b1;
        push_item.pad = 9'd0;
        push_item.tag.index = symbol_count;
        push_item.tag.code = s_axis_tlast ? CODE_OK : CODE_MISSING_LAST;
        frame_end = 1'b1;
      end else if (s_axis_tlast) begin
        push = 1'b1;
        push_item.flush = 1'b1;
        push_item.tag.code = CODE_EARLY_LAST;
        frame_end = 1'b1;
        clear_inverse = !training_complete;
      end else if (kept) begin
        push = 1'b1;
        push_item.has_sample = 1'b1;
        push_item.first = (beat == 9'(GUARD_BEATS));
        push_item.tag = block_tag;
      end
    end
  end

  // frame state and descriptor bookkeeping
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      skip_left <= '0;
      beat <= '0;
      symbol <= '0;
      symbol_count <= '0;
      frame_ctx <= 1'b0;
      next_ctx <= 1'b0;
      sequence_number <= '0;
    end else begin
      if (descriptor_event) begin
        frame_ctx <= next_ctx;
        next_ctx <= !next_ctx;
        sequence_number <= sequence_number + 8'd1;
        state <= frame_start ? OPEN : IDLE;
        skip_left <= descriptor[15:8];
        symbol_count <= descriptor[7:0];
        beat <= '0;
        symbol <= '0;
      end else if (state == OPEN && take) begin
        if (s_axis_tuser) begin
          state <= PENDING;
        end else if (frame_end) begin
          state <= IDLE;
        end else if (skip_left != 8'd0) begin
          skip_left <= skip_left - 8'd1;
        end else if (beat == 9'(SYMBOL_BEATS - 1)) begin
          beat <= '0;
          symbol <= symbol + 9'd1;
        end else begin
          beat <= beat + 9'd1;
        end
      end
    end

  // A descriptor that arrives inside a frame is kept until that frame has ended.
  // This gate and the context gate take their enables from the ingress port, so
  // the enables arrive with its input delay.
  logic pending_clk;

  mde_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (state == OPEN && take && s_axis_tuser),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n)
    if (!rst_n) begin
      pending_data <= '0;
      pending_last <= 1'b0;
    end else begin
      pending_data <= s_axis_tdata;
      pending_last <= s_axis_tlast;
    end

  // context table
  logic context_clk;

  mde_clock_gate u_context_gate (
    .clk     (clk),
    .en      (descriptor_event),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n)
    if (!rst_n) begin
      ctx_table <= '0;
    end else begin
      ctx_table[next_ctx].n_sym <= descriptor[7:0];
      ctx_table[next_ctx].mod0 <= descriptor[18:16];
      ctx_table[next_ctx].mod1 <= descriptor[21:19];
      ctx_table[next_ctx].mod2 <= descriptor[24:22];
      ctx_table[next_ctx].mod3 <= descriptor[27:25];
      ctx_table[next_ctx].points_enable <= cfg_points_enable;
      ctx_table[next_ctx].threshold <= cfg_threshold;
      ctx_table[next_ctx].seq <= sequence_number;
    end

  // contexts in use, and the inverse of the last frame with training
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctx_busy <= '0;
      inverse_pending <= 1'b0;
      inverse_ctx <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++)
        if (descriptor_event && next_ctx == 1'(c))
          ctx_busy[c] <= 1'b1;
        else if (retire[c])
          ctx_busy[c] <= 1'b0;
      if (frame_start) begin
        inverse_pending <= 1'b1;
        inverse_ctx <= next_ctx;
      end else if (clear_inverse || (inverse_done && inverse_done_ctx == inverse_ctx)) begin
        inverse_pending <= 1'b0;
      end
    end

  assign frame_active = |ctx_busy;

  // queue
  always_ff @(posedge clk)
    if (push)
      queue[queue_tail] <= push_item;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 1'b1;
      if (pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(pop);
    end

  // tready for the next cycle, from the state that this cycle leaves
  logic                   next_after;
  logic                   busy_after;
  logic                   inverse_after;
  logic [$clog2(DEPTH):0] count_after;
  state_t                 state_after;

  always_comb begin
    count_after = queue_count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(pop);
    if (descriptor_event)
      state_after = frame_start ? OPEN : IDLE;
    else if (state == OPEN && take && s_axis_tuser)
      state_after = PENDING;
    else if (state == OPEN && frame_end)
      state_after = IDLE;
    else
      state_after = state;
    next_after = next_ctx ^ descriptor_event;
    busy_after = ctx_busy[next_after] && !retire[next_after];
    inverse_after = frame_start || (inverse_pending && !clear_inverse && !(inverse_done && inverse_done_ctx == inverse_ctx));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= count_after != ($clog2(DEPTH) + 1)'(DEPTH) && state_after != PENDING
               && (state_after == OPEN || (!busy_after && !inverse_after));

  // feeder: samples, pad zeros and END blocks to the FFT
  logic       load;
  logic       generating;
  logic [8:0] pad_left;
  logic [8:0] flush_left;
  sym_tag_t   flush_tag;
  item_t      head_item;

  assign head_item = queue[queue_head];
  assign load = !smp_valid || fft_ready;
  assign pop = load && !generating && queue_count != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_drop <= 1'b0;
      smp_tag <= '0;
      generating <= 1'b0;
      pad_left <= '0;
      flush_left <= '0;
      flush_tag <= '0;
    end else if (load) begin
      smp_first <= 1'b0;
      smp_drop <= 1'b0;
      if (generating) begin
        smp_valid <= 1'b1;
        if (pad_left != 9'd0) begin
          smp_drop <= 1'b1;
          pad_left <= pad_left - 9'd1;
        end else begin
          smp_first <= (flush_left == 9'd256);
          smp_tag <= flush_tag;
          flush_left <= flush_left - 9'd1;
          generating <= (flush_left != 9'd1);
        end
      end else if (pop) begin
        smp_valid <= head_item.has_sample;
        smp_first <= head_item.first;
        if (head_item.first)
          smp_tag <= head_item.tag;
        if (head_item.flush) begin
          generating <= 1'b1;
          pad_left <= head_item.pad;
          flush_left <= 9'd256;
          flush_tag <= head_item.tag;
        end
      end else begin
        smp_valid <= 1'b0;
      end
    end

  // kept samples times two; zeros for pad and flush
  always_ff @(posedge clk)
    if (load) begin
      if (!generating && pop && head_item.has_sample) begin
        smp_re <= {{3{head_item.sample_i[11]}}, head_item.sample_i, 1'b0};
        smp_im <= {{3{head_item.sample_q[11]}}, head_item.sample_q, 1'b0};
      end else begin
        smp_re <= '0;
        smp_im <= '0;
      end
    end

endmodule
