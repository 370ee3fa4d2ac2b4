module mde_array_equalizer
  import mde_pkg::*;
  import mde_array_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           rq_valid,
  input  sym_tag_t                       rq_tag,
  input  logic                           rq_half,
  input  logic                           rq_pilots_ready,
  input  logic                           rq_full,
  output logic                           rq_pop,
  output logic                           ro_rd_en,
  output logic [8:0]                     ro_rd_addr,
  input  logic [31:0]                    ro_rd_data,
  output logic [3:0]                     rd_en,
  output logic [3:0][8:0]                rd_addr,
  input  logic [3:0][31:0]               rd_data,
  input  logic [1:0]                     ctx_done,
  input  logic [1:0]                     ctx_idle,
  input  logic                           h_expected,
  input  logic [1:0][5:0]                ctx_singular_count,
  output logic                           end_release,
  output logic                           end_ctx,
  output logic [LANES-1:0]               op_valid,
  output lane_op_t [LANES-1:0]           op,
  input  logic [LANES-1:0]               res_valid,
  input  logic [LANES-1:0][31:0]         res_word,
  input  logic [LANES-1:0][TAG_BITS-1:0] res_tag,
  output logic                           pil_valid,
  output sym_tag_t                       pil_tag,
  output logic [1:0]                     pil_j,
  output logic [3:0][31:0]               pil_x,
  output logic                           bd_valid,
  input  logic                           bd_ready,
  output logic [1:0]                     bd_kind,
  output sym_tag_t                       bd_tag,
  output logic [5:0]                     bd_d,
  output logic                           bd_singular,
  output logic [3:0][31:0]               bd_x,
  output logic [5:0]                     bd_singular_count
);

  // A chain is the four MACs of one stream at one subcarrier (item). Lanes take
  // chains in groups of USED, four cycles a group; with three lanes a group can
  // span two items, whose y words are then kept in two sets.
  localparam int USED       = (LANES < 4) ? LANES : 4;
  localparam int PILOTS     = 4;
  localparam int DATA       = 48;
  localparam int END_GUARD  = 16;

  localparam logic [2:0] STATE_IDLE      = 3'd0;
  localparam logic [2:0] STATE_PILOTS    = 3'd1;
  localparam logic [2:0] STATE_DATA      = 3'd2;
  localparam logic [2:0] STATE_SYMBOL    = 3'd3;
  localparam logic [2:0] STATE_FRAME     = 3'd4;
  localparam logic [2:0] STATE_POP       = 3'd5;

  function automatic logic [5:0] item_bin(input logic pilot, input logic [5:0] item);
    return pilot ? pilot_to_bin(item[1:0]) : data_to_bin(item);
  endfunction

  function automatic logic [6:0] groups(input logic pilot);
    return pilot ? 7'((4 * PILOTS + USED - 1) / USED) : 7'((4 * DATA + USED - 1) / USED);
  endfunction

  typedef struct packed {
    logic       valid;
    logic [5:0] item;
    logic [1:0] stream;
  } chain_t;

  typedef struct packed {
    logic                  valid;
    logic                  pilot;
    logic [1:0]            term;
    logic                  load;
    logic [5:0]            load_item;
    chain_t [USED-1:0]     chains;
  } plan_t;

  // head of the queue
  logic [2:0]  state;
  sym_tag_t    head_tag;
  logic        head_half;
  logic [4:0]  guard;
  logic        pilot_phase;
  logic        issuing;
  logic [6:0]  group;
  logic [1:0]  term;
  logic [5:0]  head_item;
  logic [5:0]  rewind_item;
  logic [2:0]  pilot_count;

  logic        rewind;
  logic [6:0]  rewind_group;
  logic        start_pilots;
  logic        start_data;

  logic        is_end;
  logic        ctx_ready;

  assign is_end = (rq_tag.kind == KIND_END);
  assign ctx_ready = ctx_done[rq_tag.ctx];

  // chains of the current group
  chain_t [USED-1:0] group_chains;
  logic [5:0]        item_low;
  logic [5:0]        item_high;
  logic [8:0]        chain_base;

  always_comb begin
    chain_base = 9'(group) * 9'(USED);
    item_low = chain_base[7:2];
    item_high = item_low;
    for (int l = 0; l < USED; l++) begin
      group_chains[l].item   = 6'((chain_base + 9'(l)) >> 2);
      group_chains[l].stream = 2'(chain_base + 9'(l));
      group_chains[l].valid  = (chain_base + 9'(l)) < (pilot_phase ? 9'(4 * PILOTS) : 9'(4 * DATA));
      if (group_chains[l].valid)
        item_high = group_chains[l].item;
    end
  end

  // items held in the y sets
  logic [1:0]       set_valid;
  logic [1:0][5:0]  set_item;
  logic             low_missing;
  logic             high_missing;
  logic             preload;

  always_comb begin
    low_missing = !(set_valid[item_low[0]] && set_item[item_low[0]] == item_low);
    high_missing = (item_high != item_low) && !(set_valid[item_high[0]] && set_item[item_high[0]] == item_high);
    if (USED == 4) begin
      low_missing = 1'b1;
      high_missing = 1'b0;
    end
  end

  // issue: one term per cycle
  plan_t plan_a;
  plan_t plan_b;
  plan_t plan_c;
  plan_t plan_d;
  logic  last_group;

  assign last_group = (group == groups(pilot_phase) - 7'd1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issuing    <= 1'b0;
      group      <= '0;
      term       <= '0;
      preload    <= 1'b0;
      set_valid  <= '0;
      plan_a     <= '0;
      ro_rd_en   <= 1'b0;
      ro_rd_addr <= '0;
    end else begin
      plan_a   <= '0;
      ro_rd_en <= 1'b0;
      if (issuing) begin
        if (term == 2'd0)
          preload <= low_missing && high_missing;

        // a group whose two items are both missing first loads the lower one alone
        if (term == 2'd0 ? (low_missing && high_missing) : preload) begin
          ro_rd_en         <= 1'b1;
          ro_rd_addr       <= {head_half, term, item_bin(pilot_phase, item_low)};
          plan_a.valid     <= 1'b1;
          plan_a.pilot     <= pilot_phase;
          plan_a.term      <= term;
          plan_a.load      <= 1'b1;
          plan_a.load_item <= item_low;
          if (term == 2'd0) begin
            set_valid[item_low[0]] <= 1'b1;
            set_item[item_low[0]]  <= item_low;
          end
          term <= term + 2'd1;
          if (term == 2'd3)
            preload <= 1'b0;
        end else begin
          plan_a.valid  <= 1'b1;
          plan_a.pilot  <= pilot_phase;
          plan_a.term   <= term;
          plan_a.chains <= group_chains;
          if (term == 2'd0 ? (low_missing || high_missing) : plan_a.load) begin
            ro_rd_en         <= 1'b1;
            ro_rd_addr       <= {head_half, term, item_bin(pilot_phase, (term == 2'd0) ? (low_missing ? item_low : item_high) : plan_a.load_item)};
            plan_a.load      <= 1'b1;
            plan_a.load_item <= (term == 2'd0) ? (low_missing ? item_low : item_high) : plan_a.load_item;
            if (term == 2'd0) begin
              set_valid[low_missing ? item_low[0] : item_high[0]] <= 1'b1;
              set_item[low_missing ? item_low[0] : item_high[0]]  <= low_missing ? item_low : item_high;
            end
          end
          term <= term + 2'd1;
          if (term == 2'd3) begin
            group <= group + 7'd1;
            if (last_group)
              issuing <= 1'b0;
          end
        end
      end

      // a discarded result sends the issue back to its group
      if (rewind) begin
        issuing <= 1'b1;
        group   <= rewind_group;
        term    <= '0;
        preload   <= 1'b0;
        plan_a    <= '0;
        ro_rd_en  <= 1'b0;
        set_valid <= '0;
      end

      // phase starts
      if (start_pilots || start_data) begin
        issuing   <= 1'b1;
        group     <= '0;
        term      <= '0;
        preload   <= 1'b0;
        set_valid <= '0;
      end
    end

  // bank reads a cycle after the y read, so that the y word is stored when the W words arrive
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plan_b <= '0;
      plan_c <= '0;
      plan_d <= '0;
      rd_en  <= '0;
    end else begin
      plan_b <= plan_a;
      plan_c <= plan_b;
      plan_d <= plan_c;
      rd_en  <= '0;
      if (plan_a.valid)
        for (int l = 0; l < USED; l++)
          if (plan_a.chains[l].valid)
            rd_en[plan_a.chains[l].stream] <= 1'b1;
    end

  logic address_clk;

  mde_clock_gate u_address_gate (
    .clk     (clk),
    .en      (plan_a.valid),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk)
    for (int l = 0; l < USED; l++)
      if (plan_a.chains[l].valid)
        rd_addr[plan_a.chains[l].stream] <= H_BASE + {1'b0, bin_to_used(item_bin(plan_a.pilot, plan_a.chains[l].item)), plan_a.term};

  // y words
  logic [1:0][3:0][31:0] y_set;
  logic [31:0]           y_now;
  logic                  word_clk;

  mde_clock_gate u_word_gate (
    .clk     (clk),
    .en      (plan_c.valid && plan_c.load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    y_set[plan_c.load_item[0]][plan_c.term] <= ro_rd_data;
    y_now <= ro_rd_data;
  end

  // lane operations
  always_comb begin
    op_valid = '0;
    op = '0;
    if (plan_d.valid)
      for (int l = 0; l < USED; l++)
        if (plan_d.chains[l].valid) begin
          op_valid[l]         = 1'b1;
          op[l].equalize      = 1'b1;
          op[l].first         = (plan_d.term == 2'd0);
          op[l].last          = (plan_d.term == 2'd3);
          op[l].m             = unpack_word(rd_data[plan_d.chains[l].stream]);
          op[l].b             = unpack_fixed((USED == 4) ? y_now : y_set[plan_d.chains[l].item[0]][plan_d.term]);
          op[l].tag           = {2'b00, plan_d.pilot, rd_data[plan_d.chains[l].stream] == SINGULAR_WORD,
                                 plan_d.chains[l].stream, plan_d.chains[l].item};
        end
  end

  // result entries by item parity
  logic [1:0]            entry_used;
  logic [1:0][5:0]       entry_item;
  logic [1:0][3:0]       entry_have;
  logic [1:0]            entry_singular;
  logic [1:0][3:0][31:0] entry_x;

  logic                  send;
  logic                  head_complete;

  assign head_complete = entry_used[head_item[0]] && (entry_item[head_item[0]] == head_item) && (entry_have[head_item[0]] == 4'hF);
  assign send = (state == STATE_DATA) && head_complete && bd_ready;

  // A rewind goes to the lowest group among the discarded results and the group at issue. The
  // groups are ordered from registers alone, so the late test against the head only selects.
  logic [USED-1:0]       discard;
  logic [USED-1:0][6:0]  result_group;
  logic [USED-1:0][USED-1:0] result_first;
  logic [USED-1:0]       issue_first;
  logic [USED-1:0]       lowest;

  always_comb begin
    for (int l = 0; l < USED; l++) begin
      discard[l] = res_valid[l] && state == STATE_DATA && !res_tag[l][9] && res_tag[l][5:0] >= rewind_item;
      result_group[l] = 7'((9'(res_tag[l][5:0]) * 9'd4 + 9'(res_tag[l][7:6])) / 9'(USED));
    end

    // ties go to the lower lane
    result_first = '0;
    for (int l = 0; l < USED; l++) begin
      issue_first[l] = issuing && (group < result_group[l]);
      for (int k = l + 1; k < USED; k++) begin
        result_first[l][k] = (result_group[l] <= result_group[k]);
        result_first[k][l] = !result_first[l][k];
      end
    end

    rewind = discard != '0;
    rewind_group = '0;
    for (int l = 0; l < USED; l++) begin
      lowest[l] = discard[l] && !issue_first[l];
      for (int k = 0; k < USED; k++)
        if (k != l)
          lowest[l] = lowest[l] && !(discard[k] && result_first[k][l]);
      rewind_group = rewind_group | (lowest[l] ? result_group[l] : '0);
    end
    if (lowest == '0)
      rewind_group = group;
  end

  // streams arriving per entry
  logic [1:0][3:0] arriving;
  logic [1:0][5:0] arriving_item;
  logic [1:0]      arriving_singular;

  always_comb begin
    arriving = '0;
    arriving_item = '0;
    arriving_singular = '0;
    for (int l = 0; l < USED; l++)
      if (res_valid[l] && (state == STATE_PILOTS || state == STATE_DATA) &&
          (res_tag[l][9] || res_tag[l][5:0] == head_item || res_tag[l][5:0] == head_item + 6'd1)) begin
        arriving[res_tag[l][0]][res_tag[l][7:6]] = 1'b1;
        arriving_item[res_tag[l][0]] = res_tag[l][5:0];
        arriving_singular[res_tag[l][0]] = arriving_singular[res_tag[l][0]] | res_tag[l][8];
      end
  end

  // pilot entries go out as soon as all four streams are in
  logic [1:0] pilot_ready;
  logic       pilot_clk;

  always_comb
    for (int e = 0; e < 2; e++)
      pilot_ready[e] = (state == STATE_PILOTS) && entry_used[e] && (entry_have[e] == 4'hF);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_used <= '0;
      pil_valid  <= 1'b0;
    end else begin
      pil_valid <= pilot_ready != '0;

      for (int e = 0; e < 2; e++)
        if (pilot_ready[e])
          entry_used[e] <= 1'b0;

      if (send)
        entry_used[head_item[0]] <= 1'b0;

      for (int e = 0; e < 2; e++)
        if (arriving[e] != '0) begin
          if (!entry_used[e] || entry_item[e] != arriving_item[e]) begin
            entry_used[e]     <= 1'b1;
            entry_singular[e] <= arriving_singular[e];
          end else begin
            entry_singular[e] <= entry_singular[e] | arriving_singular[e];
          end
        end

      if (start_pilots || start_data)
        entry_used <= '0;
    end

  mde_clock_gate u_pilot_gate (
    .clk     (clk),
    .en      (pilot_ready != '0),
    .scan_en (scan_en),
    .gclk    (pilot_clk)
  );

  always_ff @(posedge pilot_clk)
    for (int e = 0; e < 2; e++)
      if (pilot_ready[e]) begin
        pil_j <= entry_item[e][1:0];
        pil_x <= entry_x[e];
      end

  // one gate per result entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    mde_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (arriving[e] != '0),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!entry_used[e] || entry_item[e] != arriving_item[e]) begin
        entry_item[e] <= arriving_item[e];
        entry_have[e] <= arriving[e];
      end else begin
        entry_have[e] <= entry_have[e] | arriving[e];
      end
      for (int l = 0; l < USED; l++)
        if (res_valid[l] && (state == STATE_PILOTS || state == STATE_DATA) && res_tag[l][0] == 1'(e) &&
            (res_tag[l][9] || res_tag[l][5:0] == head_item || res_tag[l][5:0] == head_item + 6'd1))
          entry_x[e][res_tag[l][7:6]] <= res_word[l];
    end
  end

  // queue head and bundles
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= STATE_IDLE;
      guard        <= '0;
      pilot_phase  <= 1'b0;
      head_item    <= '0;
      rewind_item  <= 6'd2;
      head_tag     <= '0;
      head_half    <= 1'b0;
      pilot_count  <= '0;
      rq_pop       <= 1'b0;
      end_release  <= 1'b0;
      end_ctx      <= 1'b0;
    end else begin
      rq_pop      <= 1'b0;
      end_release <= 1'b0;
      case (state)
        STATE_IDLE:
          if (rq_valid) begin
            head_tag  <= rq_tag;
            head_half <= rq_half;
            if (is_end) begin
              if (ctx_done[rq_tag.ctx])
                state <= STATE_FRAME;
              else if (ctx_idle[rq_tag.ctx] && !h_expected) begin
                guard <= guard + 5'd1;
                if (guard == 5'(END_GUARD))
                  state <= STATE_FRAME;
              end else
                guard <= '0;
            end else if (ctx_ready && rq_pilots_ready) begin
              state       <= STATE_PILOTS;
              pilot_phase <= 1'b1;
              pilot_count <= '0;
            end
          end
        STATE_PILOTS: begin
          if (pil_valid)
            pilot_count <= pilot_count + 3'd1;
          if (pilot_count == 3'(PILOTS) && rq_full) begin
            state       <= STATE_DATA;
            pilot_phase <= 1'b0;
            head_item   <= '0;
            rewind_item <= 6'd2;
          end
        end
        STATE_DATA: begin
          if (send) begin
            head_item   <= head_item + 6'd1;
            rewind_item <= rewind_item + 6'd1;
          end
          if (send && head_item == 6'(DATA - 1))
            state <= STATE_SYMBOL;
        end
        STATE_SYMBOL:
          if (bd_ready) begin
            state  <= STATE_POP;
            rq_pop <= 1'b1;
          end
        STATE_FRAME:
          if (bd_ready) begin
            state       <= STATE_POP;
            rq_pop      <= 1'b1;
            guard       <= '0;
            end_release <= 1'b1;
            end_ctx     <= head_tag.ctx;
          end
        default:
          state <= STATE_IDLE;
      endcase
    end

  assign start_pilots = (state == STATE_IDLE) && rq_valid && !is_end && ctx_ready && rq_pilots_ready;
  assign start_data = (state == STATE_PILOTS) && (pilot_count == 3'(PILOTS)) && rq_full;

  assign pil_tag = head_tag;

  always_comb begin
    bd_valid          = 1'b0;
    bd_kind           = BUNDLE_POINTS;
    bd_tag            = head_tag;
    bd_d              = head_item;
    bd_singular       = entry_singular[head_item[0]];
    bd_x              = entry_x[head_item[0]];
    bd_singular_count = '0;
    case (state)
      STATE_DATA:
        bd_valid = head_complete;
      STATE_SYMBOL: begin
        bd_valid = 1'b1;
        bd_kind  = BUNDLE_SYMBOL_END;
      end
      STATE_FRAME: begin
        bd_valid          = 1'b1;
        bd_kind           = BUNDLE_FRAME_END;
        bd_singular_count = ctx_done[head_tag.ctx] ? ctx_singular_count[head_tag.ctx] : '0;
      end
      default: ;
    endcase
  end

endmodule
