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

  function automatic logic descriptor_valid(input logic [27:0] word);
    descriptor_valid = word[7:0] != 8'd0 && word[18:16] <= MOD_QAM256 && word[21:19] <= MOD_QAM256
                       && word[24:22] <= MOD_QAM256 && word[27:25] <= MOD_QAM256;
  endfunction

  function automatic logic ready_rule(input logic [$clog2(DEPTH):0] count, input state_t state_after,
                                      input logic busy_after, input logic inverse_after);
    ready_rule = count != ($clog2(DEPTH) + 1)'(DEPTH) && state_after != PENDING
                 && (state_after == OPEN || (!busy_after && !inverse_after));
  endfunction

  // The beat taken at the port is registered at the pins, and the frame state
  // below works on it one cycle later. Its registers hold the state of the
  // cycle before, and the current state is formed from them and the beat.
  logic        take;
  logic        taken;
  logic        taken_user;
  logic        taken_last;
  logic        taken_start;
  logic [27:0] taken_data;
  logic        beat_clk;

  assign take = s_axis_tvalid && s_axis_tready;

  // A descriptor that opens a frame is decoded ahead of its register, because
  // tready depends on it a few gates after the register.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taken <= 1'b0;
      taken_user <= 1'b0;
      taken_last <= 1'b0;
      taken_start <= 1'b0;
    end else begin
      taken <= take;
      taken_user <= take && s_axis_tuser;
      taken_last <= take && s_axis_tlast;
      taken_start <= take && s_axis_tuser && !s_axis_tlast && descriptor_valid(s_axis_tdata[27:0]);
    end

  mde_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n)
    if (!rst_n)
      taken_data <= '0;
    else
      taken_data <= s_axis_tdata[27:0];

  // frame state of the beat's cycle
  state_t      state;
  logic [7:0]  skip_left;
  logic [8:0]  beat;
  logic [8:0]  symbol;
  logic [7:0]  symbol_count;
  logic        frame_ctx;
  logic        next_ctx;
  logic [7:0]  sequence_number;
  logic [1:0]  ctx_busy;
  logic        inverse_pending;
  logic        inverse_ctx;
  logic        kept;
  logic        computed_last;
  logic        pending_accept;
  logic [27:0] pending_data;
  logic        pending_start;

  // inverse and retire pulses, registered because they cross the core
  logic        inverse_done;
  logic        inverse_done_ctx;
  logic [1:0]  retire;

  // inputs of the beat's cycle
  logic        inverse_done_late;
  logic        inverse_done_ctx_late;
  logic [1:0]  retire_late;
  logic        points_enable_late;
  logic [15:0] threshold_late;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      inverse_done <= 1'b0;
      inverse_done_ctx <= 1'b0;
      retire <= '0;
      inverse_done_late <= 1'b0;
      inverse_done_ctx_late <= 1'b0;
      retire_late <= '0;
      points_enable_late <= 1'b0;
      threshold_late <= '0;
    end else begin
      inverse_done <= inv_done;
      inverse_done_ctx <= inv_ctx;
      retire <= ctx_retire;
      inverse_done_late <= inverse_done;
      inverse_done_ctx_late <= inverse_done_ctx;
      retire_late <= retire;
      points_enable_late <= cfg_points_enable;
      threshold_late <= cfg_threshold;
    end

  // queue towards the FFT
  item_t                    queue [DEPTH];
  logic [$clog2(DEPTH)-1:0] queue_head;
  logic [$clog2(DEPTH)-1:0] queue_tail;
  logic [$clog2(DEPTH):0]   queue_count;
  logic [$clog2(DEPTH):0]   queue_fill;
  logic                     push;
  item_t                    push_item;
  logic                     pop;
  logic                     bypass;

  // descriptor fields and checks
  logic [27:0] descriptor;
  logic        descriptor_legal;
  logic        descriptor_start;
  logic        descriptor_event;

  assign descriptor_event = (state == IDLE && taken_user) || pending_accept;
  assign descriptor = (state == PENDING) ? pending_data : taken_data;
  assign descriptor_legal = descriptor_valid(descriptor);
  assign descriptor_start = (state == PENDING) ? pending_start : taken_start;

  // beat position in an open frame
  logic training_complete;
  logic [7:0] data_complete;
  logic [8:0] cut_pad;
  sym_tag_t   block_tag;
  sym_tag_t   end_tag;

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

  // events of the registered beat
  logic frame_end;
  logic frame_start;
  logic clear_inverse;

  always_comb begin
    push = 1'b0;
    push_item = '0;
    push_item.sample_i = taken_data[11:0];
    push_item.sample_q = taken_data[27:16];
    frame_end = 1'b0;
    frame_start = 1'b0;
    clear_inverse = 1'b0;

    if (descriptor_event) begin
      push_item.tag = end_tag;
      push_item.tag.ctx = next_ctx;
      push_item.tag.index = 8'd0;
      push_item.flush = 1'b1;
      if (descriptor_start) begin
        frame_start = 1'b1;
      end else begin
        push = 1'b1;
        push_item.tag.code = descriptor_legal ? CODE_EARLY_LAST : CODE_BAD_DESCRIPTOR;
      end
    end else if (state == OPEN && taken) begin
      push_item.tag = end_tag;
      push_item.pad = cut_pad;
      if (taken_user) begin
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
        push_item.tag.code = taken_last ? CODE_OK : CODE_MISSING_LAST;
        frame_end = 1'b1;
      end else if (taken_last) begin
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

  // current frame state, after the registered beat
  state_t     state_now;
  logic [7:0] skip_left_now;
  logic [8:0] beat_now;
  logic [8:0] symbol_now;
  logic [7:0] symbol_count_now;
  logic       frame_ctx_now;
  logic       next_ctx_now;
  logic [7:0] sequence_number_now;
  logic [1:0] ctx_busy_now;
  logic       inverse_pending_now;
  logic       inverse_ctx_now;

  always_comb begin
    state_now = state;
    skip_left_now = skip_left;
    beat_now = beat;
    symbol_now = symbol;
    symbol_count_now = symbol_count;
    frame_ctx_now = frame_ctx;
    next_ctx_now = next_ctx;
    sequence_number_now = sequence_number;

    if (descriptor_event) begin
      frame_ctx_now = next_ctx;
      next_ctx_now = !next_ctx;
      sequence_number_now = sequence_number + 8'd1;
      state_now = frame_start ? OPEN : IDLE;
      skip_left_now = descriptor[15:8];
      symbol_count_now = descriptor[7:0];
      beat_now = '0;
      symbol_now = '0;
    end else if (state == OPEN && taken) begin
      if (taken_user) begin
        state_now = PENDING;
      end else if (frame_end) begin
        state_now = IDLE;
      end else if (skip_left != 8'd0) begin
        skip_left_now = skip_left - 8'd1;
      end else if (beat == 9'(SYMBOL_BEATS - 1)) begin
        beat_now = '0;
        symbol_now = symbol + 9'd1;
      end else begin
        beat_now = beat + 9'd1;
      end
    end

    for (int c = 0; c < 2; c++)
      ctx_busy_now[c] = (descriptor_event && next_ctx == 1'(c)) || (ctx_busy[c] && !retire_late[c]);

    inverse_pending_now = frame_start
                          || (inverse_pending && !clear_inverse && !(inverse_done_late && inverse_done_ctx_late == inverse_ctx));
    inverse_ctx_now = frame_start ? next_ctx : inverse_ctx;
  end

  assign frame_active = |ctx_busy_now;

  // A descriptor that arrives inside a frame is kept until that frame has ended.
  logic pending_store;
  logic pending_clk;

  assign pending_store = state == OPEN && taken && taken_user;

  mde_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (pending_store),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n)
    if (!rst_n) begin
      pending_data <= '0;
      pending_start <= 1'b0;
    end else begin
      pending_data <= taken_data;
      pending_start <= taken_start;
    end

  // The context table is written a cycle after the descriptor's event, and the
  // new entry is shown on ctx_table from the event's cycle on.
  ctx_t [1:0] context_table;
  ctx_t       context_entry;
  logic       context_clk;

  always_comb begin
    context_entry.n_sym = descriptor[7:0];
    context_entry.mod0 = descriptor[18:16];
    context_entry.mod1 = descriptor[21:19];
    context_entry.mod2 = descriptor[24:22];
    context_entry.mod3 = descriptor[27:25];
    context_entry.points_enable = points_enable_late;
    context_entry.threshold = threshold_late;
    context_entry.seq = sequence_number;
    ctx_table = context_table;
    if (descriptor_event)
      ctx_table[next_ctx] = context_entry;
  end

  mde_clock_gate u_context_gate (
    .clk     (clk),
    .en      (descriptor_event),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n)
    if (!rst_n)
      context_table <= '0;
    else
      context_table[next_ctx] <= context_entry;

  // The queue holds the items before the registered beat's. That item is the
  // newest entry as the feeder sees it, and goes straight to the sample
  // registers when the queue is empty.
  logic [$clog2(DEPTH):0] count_next;

  assign queue_fill = queue_count + ($clog2(DEPTH) + 1)'(push);
  assign count_next = queue_fill - ($clog2(DEPTH) + 1)'(pop);
  assign bypass = pop && queue_count == '0;

  always_ff @(posedge clk)
    if (push && !bypass)
      queue[queue_tail] <= push_item;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push && !bypass)
        queue_tail <= queue_tail + 1'b1;
      if (pop && !bypass)
        queue_head <= queue_head + 1'b1;
      queue_count <= count_next;
    end

  // The ready rule is evaluated a cycle ahead for each kind of beat that the
  // next cycle can register, so that tready is a few gates from registers.
  logic busy_same;
  logic busy_flip;
  logic inverse_kept;
  logic inverse_end;
  logic accept_next;
  logic start_next;
  logic kept_next;
  logic last_next;
  logic ready_start;
  logic ready_refused;
  logic ready_idle;
  logic ready_pending_start;
  logic ready_pending_refused;
  logic ready_open;
  logic ready_sample;
  logic ready_end;

  always_comb begin
    busy_same = ctx_busy_now[next_ctx_now] && !retire[next_ctx_now];
    busy_flip = ctx_busy_now[!next_ctx_now] && !retire[!next_ctx_now];
    inverse_kept = inverse_pending_now && !(inverse_done && inverse_done_ctx == inverse_ctx_now);
    inverse_end = inverse_kept && symbol_now >= 9'd4;
    accept_next = state_now == PENDING && cfg_enable && cfg_ready && !ctx_busy_now[next_ctx_now] && !inverse_pending_now
                  && queue_fill != ($clog2(DEPTH) + 1)'(DEPTH);
    start_next = pending_store ? taken_start : pending_start;
    kept_next = (skip_left_now == 8'd0) && (beat_now >= 9'(GUARD_BEATS));
    last_next = (skip_left_now == 8'd0) && (symbol_now == 9'(symbol_count_now) + 9'd3) && (beat_now == 9'(SYMBOL_BEATS - 1));
  end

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
      ctx_busy <= '0;
      inverse_pending <= 1'b0;
      inverse_ctx <= 1'b0;
      kept <= 1'b0;
      computed_last <= 1'b0;
      pending_accept <= 1'b0;
      ready_start <= 1'b0;
      ready_refused <= 1'b0;
      ready_idle <= 1'b0;
      ready_pending_start <= 1'b0;
      ready_pending_refused <= 1'b0;
      ready_open <= 1'b0;
      ready_sample <= 1'b0;
      ready_end <= 1'b0;
    end else begin
      state <= state_now;
      skip_left <= skip_left_now;
      beat <= beat_now;
      symbol <= symbol_now;
      symbol_count <= symbol_count_now;
      frame_ctx <= frame_ctx_now;
      next_ctx <= next_ctx_now;
      sequence_number <= sequence_number_now;
      ctx_busy <= ctx_busy_now;
      inverse_pending <= inverse_pending_now;
      inverse_ctx <= inverse_ctx_now;
      kept <= kept_next;
      computed_last <= last_next;
      pending_accept <= accept_next;
      ready_start <= state_now == IDLE && ready_rule(count_next, OPEN, 1'b0, 1'b0);
      ready_refused <= state_now == IDLE && ready_rule(count_next + 1'b1, IDLE, busy_flip, inverse_kept);
      ready_idle <= state_now == IDLE && ready_rule(count_next, IDLE, busy_same, inverse_kept);
      ready_pending_start <= accept_next && start_next && ready_rule(count_next, OPEN, 1'b0, 1'b0);
      ready_pending_refused <= accept_next && !start_next && ready_rule(count_next + 1'b1, IDLE, busy_flip, inverse_kept);
      ready_open <= state_now == OPEN && ready_rule(count_next, OPEN, 1'b0, 1'b0);
      ready_sample <= state_now == OPEN && !last_next && ready_rule(count_next + ($clog2(DEPTH) + 1)'(kept_next), OPEN, 1'b0, 1'b0);
      ready_end <= state_now == OPEN && ready_rule(count_next + 1'b1, IDLE, busy_same, inverse_end);
    end

  // The port shows tready on a descriptor only when it can be accepted. The
  // configuration inputs gate it directly, so that a disable or a configuration
  // reset takes effect in the same cycle.
  logic ready_in_frame;
  logic ready_between;

  assign ready_in_frame = (ready_start && taken_start) || ready_pending_start || (ready_open && !taken)
                          || (ready_sample && taken && !taken_user && !taken_last);
  assign ready_between = (ready_refused && taken_user && !taken_start) || (ready_idle && !taken_user) || ready_pending_refused
                         || (ready_end && !taken_user && ((taken && computed_last) || taken_last));
  assign s_axis_tready = ready_in_frame || (ready_between && cfg_enable && cfg_ready);

  // feeder: samples, pad zeros and END blocks to the FFT
  logic       load;
  logic       generating;
  logic [8:0] pad_left;
  logic [8:0] flush_left;
  sym_tag_t   flush_tag;
  item_t      head_item;

  assign head_item = (queue_count != '0) ? queue[queue_head] : push_item;
  assign load = !smp_valid || fft_ready;
  assign pop = load && !generating && queue_fill != '0;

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
