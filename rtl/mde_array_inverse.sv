module mde_array_inverse
  import mde_array_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           start,
  input  logic [15:0]                    threshold,
  output logic                           busy,
  output logic                           done,
  output logic [5:0]                     singular_count,
  output logic [3:0]                     rd_en,
  output logic [3:0][8:0]                rd_addr,
  input  logic [3:0][31:0]               rd_data,
  output logic [3:0]                     wr_en,
  output logic [3:0][8:0]                wr_addr,
  output logic [3:0][31:0]               wr_data,
  output logic [LANES-1:0]               op_valid,
  output lane_op_t [LANES-1:0]           op,
  input  logic [LANES-1:0]               res_valid,
  input  logic [LANES-1:0][31:0]         res_word,
  input  logic [LANES-1:0][TAG_BITS-1:0] res_tag,
  output logic                           recip_valid,
  output operand_t                       recip_pivot,
  input  logic                           recip_out_valid,
  input  operand_t                       recip_result
);

  // Every subcarrier and step gets one slot of SLOT cycles. A slot reads the
  // pivot column of its own subcarrier, and the pass-1 and pass-2 columns of
  // the subcarriers DELAY_1 and DELAY_2 slots older, so that the reciprocal and
  // the multipliers of pass 1 are ready when they are needed.
  localparam int USED      = (LANES < 4) ? LANES : 4;
  localparam int SLOT      = (USED == 4) ? 7 : 8;
  localparam int DELAY_1   = 3;
  localparam int DELAY_2   = 5;
  localparam int SUBCARRIERS = 52;
  localparam int SLOTS     = 4 * SUBCARRIERS + DELAY_2;
  localparam int DRAIN     = 14;

  localparam int PHASE_PASS1  = 0;
  localparam int PHASE_MLOAD  = 1;
  localparam int PHASE_COL0   = 2;
  localparam int PHASE_COL1   = (USED == 4) ? 3 : 4;
  localparam int PHASE_COL2   = (USED == 4) ? 4 : 6;
  localparam int PHASE_STATE  = (USED == 4) ? 5 : 3;
  localparam int PHASE_PIVOT  = (USED == 4) ? 6 : 5;

  localparam logic [2:0] READ_NONE  = 3'd0;
  localparam logic [2:0] READ_PASS1 = 3'd1;
  localparam logic [2:0] READ_MLOAD = 3'd2;
  localparam logic [2:0] READ_COL   = 3'd3;
  localparam logic [2:0] READ_STATE = 3'd4;
  localparam logic [2:0] READ_PIVOT = 3'd5;

  typedef struct packed {
    logic        valid;
    logic [1:0]  step;
    logic [5:0]  u;
    logic [1:0]  pivot;
    logic [5:0]  pivots;
    logic        singular;
    logic [4:0]  top;
    logic [16:0] column_max;
  } record_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  step;
    logic [5:0]  u;
    logic [1:0]  pivot;
    logic [7:0]  pivots;
    logic        singular;
    logic [4:0]  top;
    logic [16:0] column_max;
  } context_t;

  function automatic logic [8:0] source_base(input logic [1:0] step);
    return step[0] ? TRAIN_BASE : H_BASE;
  endfunction

  function automatic logic [8:0] target_base(input logic [1:0] step);
    return step[0] ? H_BASE : TRAIN_BASE;
  endfunction

  function automatic logic [8:0] entry(input logic [8:0] base, input logic [5:0] u, input logic [1:0] column);
    return base + {1'b0, u, column};
  endfunction

  // column of the n-th pass-2 read, skipping the pivot column
  function automatic logic [1:0] other_column(input logic [1:0] n, input logic [1:0] step);
    return (n >= step) ? n + 2'd1 : n;
  endfunction

  // step at which each row was the pivot
  function automatic logic [7:0] step_of_row(input logic [7:0] pivots);
    logic [7:0] result;
    result = '0;
    for (int row = 0; row < 4; row++)
      for (int j = 0; j < 4; j++)
        if (pivots[2 * j +: 2] == 2'(row))
          result[2 * row +: 2] = 2'(j);
    return result;
  endfunction

  // Exact comparisons that rely on the operands: a stored word is zero or has
  // |I| + |Q| in [2^14, 2^16], and the H words of step 0 share one exponent.
  function automatic logic larger(input logic [16:0] size_a, input logic [5:0] x_a,
                                  input logic [16:0] size_b, input logic [5:0] x_b);
    logic [6:0] step_a;
    logic [6:0] step_b;
    step_a = (x_a > x_b) ? 7'(x_a - x_b) : 7'd0;
    step_b = (x_b > x_a) ? 7'(x_b - x_a) : 7'd0;
    if (size_a == '0)
      return 1'b0;
    if (size_b == '0)
      return 1'b1;
    if (step_a > 7'd2)
      return 1'b1;
    if (step_b > 7'd2)
      return 1'b0;
    return (19'(size_a) << step_a[1:0]) > (19'(size_b) << step_b[1:0]);
  endfunction

  // pivot of steps 1 to 3 against threshold * 2^(top - 12), in H units
  function automatic logic signed [8:0] threshold_shift(input logic [5:0] x, input logic [4:0] top);
    return 9'(x) - 9'sd35 - 9'(top);
  endfunction

  function automatic logic below_threshold(input logic [16:0] size, input logic signed [8:0] shift,
                                           input logic [15:0] threshold_value);
    if (size == '0)
      return threshold_value != '0;
    if (shift > 9'sd1)
      return 1'b0;
    if (shift < -9'sd16)
      return threshold_value != '0;
    return (32'(size) << ((shift > 9'sd0) ? 1 : 0)) < (32'(threshold_value) << ((shift < 9'sd0) ? 5'(-shift) : 5'd0));
  endfunction

  // step 0: the column maximum, H units, against threshold * 2^(top - 12)
  function automatic logic below_threshold_first(input logic [16:0] size, input logic [4:0] top,
                                                 input logic [15:0] threshold_value);
    return 33'({size, 12'd0}) < (33'(threshold_value) << top);
  endfunction

  function automatic logic [4:0] bit_length(input logic [16:0] value);
    logic [4:0] count;
    count = '0;
    for (int k = 0; k < 17; k++)
      if (value[k])
        count = 5'(k + 1);
    return count;
  endfunction

  function automatic logic [5:0] with_pivot(input logic [5:0] list, input logic [1:0] step, input logic [1:0] row);
    logic [5:0] result;
    result = list;
    for (int position = 0; position < 3; position++)
      if (step == 2'(position))
        result[2 * position +: 2] = row;
    return result;
  endfunction

  // slot counters
  logic                    running;
  logic                    draining;
  logic [4:0]              drain_count;
  logic [3:0]              phase;
  logic [7:0]              slot;
  logic [1:0]              slot_step;
  logic [5:0]              slot_u;
  logic [15:0]             limit;
  record_t [DELAY_2:0]     records;
  logic                    slot_start;
  logic                    last_cycle;
  logic                    begin_inverse;

  assign slot_start = running && (phase == 4'(SLOT - 1));
  assign last_cycle = slot_start && (slot == 8'(SLOTS - 1));
  assign busy = running || draining;
  assign begin_inverse = start && !busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      done        <= 1'b0;
      phase       <= '0;
    end else begin
      done <= 1'b0;
      if (begin_inverse) begin
        running   <= 1'b1;
        phase     <= 4'(SLOT - 1);
      end else if (running) begin
        phase <= (phase == 4'(SLOT - 1)) ? '0 : phase + 4'd1;
        if (last_cycle) begin
          running     <= 1'b0;
          draining    <= 1'b1;
          drain_count <= 5'(DRAIN);
        end
      end else if (draining) begin
        drain_count <= drain_count - 5'd1;
        if (drain_count == 5'd1) begin
          draining <= 1'b0;
          done     <= 1'b1;
        end
      end
    end

  logic slot_clk;
  logic limit_clk;

  mde_clock_gate u_slot_gate (
    .clk     (clk),
    .en      (begin_inverse || slot_start),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n)
    if (!rst_n) begin
      slot      <= '0;
      slot_step <= '0;
      slot_u    <= '0;
    end else if (begin_inverse) begin
      slot      <= '1;
      slot_step <= '0;
      slot_u    <= '0;
    end else begin
      slot <= slot + 8'd1;
      if (slot != '1) begin
        slot_u    <= (slot_u == 6'(SUBCARRIERS - 1)) ? '0 : slot_u + 6'd1;
        slot_step <= (slot_u == 6'(SUBCARRIERS - 1)) ? slot_step + 2'd1 : slot_step;
      end
    end

  mde_clock_gate u_limit_gate (
    .clk     (clk),
    .en      (begin_inverse),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n)
    if (!rst_n)
      limit <= '0;
    else
      limit <= threshold;

  // slot records
  // The pivot search fills in a record at age 1, pass 1 its column maximum at age DELAY_1.
  logic        pivot_write;
  logic [1:0]  pivot_row_q;
  logic [5:0]  pivot_list;
  logic        pivot_singular;
  logic [4:0]  pivot_top;
  logic        column_write;
  logic [16:0] column_max_pass1;
  logic        record_clk;

  mde_clock_gate u_record_gate (
    .clk     (clk),
    .en      (begin_inverse || slot_start || pivot_write || column_write),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n)
    if (!rst_n) begin
      records <= '0;
    end else if (begin_inverse) begin
      records <= '0;
    end else begin
      if (slot_start) begin
        for (int a = DELAY_2; a > 0; a--)
          records[a] <= records[a - 1];
        records[0]       <= '0;
        records[0].valid <= (slot == '1) || ((slot + 8'd1) < 8'(4 * SUBCARRIERS));
        records[0].step  <= (slot == '1) ? 2'd0 : (slot_u == 6'(SUBCARRIERS - 1)) ? slot_step + 2'd1 : slot_step;
        records[0].u     <= (slot == '1) ? 6'd0 : (slot_u == 6'(SUBCARRIERS - 1)) ? 6'd0 : slot_u + 6'd1;
      end
      if (pivot_write) begin
        records[1].pivot    <= pivot_row_q;
        records[1].pivots   <= pivot_list;
        records[1].singular <= pivot_singular;
        records[1].top      <= pivot_top;
      end
      if (column_write)
        records[DELAY_1].column_max <= column_max_pass1;
    end

  // read schedule
  logic [2:0]  read_kind;
  logic [1:0]  read_column;
  logic [2:0]  kind_1;
  logic [2:0]  kind_2;
  logic [2:0]  kind_3;
  logic [1:0]  column_1;
  logic [1:0]  column_2;
  logic [1:0]  column_3;
  logic [1:0]  step_1;
  logic [1:0]  step_2;
  logic [1:0]  step_3;
  logic        fixed_3;
  context_t    pass1;
  context_t    pass2;
  operand_t    reciprocal_latest;

  always_comb begin
    read_kind = READ_NONE;
    read_column = '0;
    if (running)
      case (32'(phase))
        PHASE_PASS1: if (records[DELAY_1].valid) read_kind = READ_PASS1;
        PHASE_MLOAD: if (records[DELAY_2].valid) read_kind = READ_MLOAD;
        PHASE_COL0: if (pass2.valid) begin read_kind = READ_COL; read_column = 2'd0; end
        PHASE_COL1: if (pass2.valid) begin read_kind = READ_COL; read_column = 2'd1; end
        PHASE_COL2: if (pass2.valid) begin read_kind = READ_COL; read_column = 2'd2; end
        PHASE_STATE: if (records[0].valid) read_kind = READ_STATE;
        PHASE_PIVOT: if (records[0].valid) read_kind = READ_PIVOT;
        default: read_kind = READ_NONE;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_en    <= '0;
      kind_1   <= READ_NONE;
      kind_2   <= READ_NONE;
      kind_3   <= READ_NONE;
    end else begin
      rd_en    <= '0;
      kind_1   <= read_kind;
      kind_2   <= kind_1;
      kind_3   <= kind_2;
      column_1 <= read_column;
      column_2 <= column_1;
      column_3 <= column_2;
      case (read_kind)
        READ_PASS1: rd_en <= 4'hF;
        READ_MLOAD: rd_en <= 4'hF;
        READ_COL: rd_en <= 4'hF;
        READ_STATE: rd_en[0] <= 1'b1;
        READ_PIVOT: rd_en <= 4'hF;
        default: ;
      endcase
      step_2 <= step_1;
      step_3 <= step_2;
      fixed_3 <= (step_2 == 2'd0) && (kind_2 != READ_MLOAD);
    end

  // bank read addresses
  logic read_clk;

  mde_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_kind != READ_NONE),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk)
    case (read_kind)
      READ_PASS1: begin
        for (int b = 0; b < 4; b++)
          rd_addr[b] <= entry(source_base(records[DELAY_1].step), records[DELAY_1].u, records[DELAY_1].step);
        step_1 <= records[DELAY_1].step;
      end
      READ_MLOAD: begin
        for (int b = 0; b < 4; b++)
          rd_addr[b] <= (records[DELAY_2].step == 2'd3)
                        ? entry(H_BASE, records[DELAY_2].u, records[DELAY_2].pivot)
                        : entry(target_base(records[DELAY_2].step), records[DELAY_2].u, records[DELAY_2].step);
        step_1 <= records[DELAY_2].step;
      end
      READ_COL: begin
        for (int b = 0; b < 4; b++)
          rd_addr[b] <= entry(source_base(pass2.step), pass2.u, other_column(read_column, pass2.step));
        step_1 <= pass2.step;
      end
      READ_STATE: begin
        rd_addr[0] <= STATE_BASE + {3'd0, records[0].u};
        step_1     <= records[0].step;
      end
      READ_PIVOT: begin
        for (int b = 0; b < 4; b++)
          rd_addr[b] <= entry(source_base(records[0].step), records[0].u, records[0].step);
        step_1 <= records[0].step;
      end
      default: ;
    endcase

  // pass contexts
  logic pass1_load;
  logic pass1_clear;
  logic pass2_load;
  logic pass2_clear;
  logic pass1_clk;
  logic pass2_clk;

  assign pass1_load = (read_kind == READ_PASS1);
  assign pass1_clear = slot_start && !records[DELAY_1 - 1].valid;
  assign pass2_load = (read_kind == READ_MLOAD);
  assign pass2_clear = slot_start && !records[DELAY_2 - 1].valid;

  mde_clock_gate u_pass1_gate (
    .clk     (clk),
    .en      (pass1_load || pass1_clear),
    .scan_en (scan_en),
    .gclk    (pass1_clk)
  );

  mde_clock_gate u_pass2_gate (
    .clk     (clk),
    .en      (pass2_load || pass2_clear),
    .scan_en (scan_en),
    .gclk    (pass2_clk)
  );

  always_ff @(posedge pass1_clk or negedge rst_n)
    if (!rst_n) begin
      pass1 <= '0;
    end else begin
      if (pass1_load) begin
        pass1.valid    <= 1'b1;
        pass1.step     <= records[DELAY_1].step;
        pass1.u        <= records[DELAY_1].u;
        pass1.pivot    <= records[DELAY_1].pivot;
        pass1.pivots   <= {records[DELAY_1].pivot, records[DELAY_1].pivots};
        pass1.singular <= records[DELAY_1].singular;
        pass1.top      <= records[DELAY_1].top;
      end
      if (pass1_clear)
        pass1.valid <= 1'b0;
    end

  always_ff @(posedge pass2_clk or negedge rst_n)
    if (!rst_n) begin
      pass2 <= '0;
    end else begin
      if (pass2_load) begin
        pass2.valid      <= 1'b1;
        pass2.step       <= records[DELAY_2].step;
        pass2.u          <= records[DELAY_2].u;
        pass2.pivot      <= records[DELAY_2].pivot;
        pass2.pivots     <= {records[DELAY_2].pivot, records[DELAY_2].pivots};
        pass2.singular   <= records[DELAY_2].singular;
        pass2.top        <= records[DELAY_2].top;
        pass2.column_max <= records[DELAY_2].column_max;
      end
      if (pass2_clear)
        pass2.valid <= 1'b0;
    end

  // read words to operands, H at step 0
  operand_t [3:0] read_operand;

  always_comb
    for (int b = 0; b < 4; b++)
      read_operand[b] = fixed_3 ? unpack_fixed(rd_data[b]) : unpack_word(rd_data[b]);

  // pivot search
  logic [3:0][16:0] search_magnitude;
  operand_t [3:0]   search_operand;
  logic             search_valid;
  logic [1:0]       search_step;
  logic [13:0]      state_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      search_valid <= 1'b0;
    else
      search_valid <= (kind_3 == READ_PIVOT);

  always_ff @(posedge clk)
    if (kind_3 == READ_STATE)
      state_word <= rd_data[0][13:0];

  always_ff @(posedge clk) begin
      search_step <= step_3;
      for (int b = 0; b < 4; b++) begin
        search_operand[b]   <= read_operand[b];
        search_magnitude[b] <= magnitude(read_operand[b]);
      end
    end

  logic [3:0] used;
  logic [1:0] first_winner;
  logic       first_found;
  logic [1:0] second_winner;
  logic       second_found;

  always_comb begin
    used = '0;
    if (search_step >= 2'd1)
      used[state_word[1:0]] = 1'b1;
    if (search_step >= 2'd2)
      used[state_word[3:2]] = 1'b1;
    if (search_step >= 2'd3)
      used[state_word[5:4]] = 1'b1;
    first_found = !used[0] || !used[1];
    if (used[0])
      first_winner = 2'd1;
    else if (used[1])
      first_winner = 2'd0;
    else
      first_winner = larger(search_magnitude[1], search_operand[1].x, search_magnitude[0], search_operand[0].x) ? 2'd1 : 2'd0;
    second_found = !used[2] || !used[3];
    if (used[2])
      second_winner = 2'd3;
    else if (used[3])
      second_winner = 2'd2;
    else
      second_winner = larger(search_magnitude[3], search_operand[3].x, search_magnitude[2], search_operand[2].x) ? 2'd3 : 2'd2;
  end

  logic        pair_valid;
  logic [1:0]  pair_step;
  logic [1:0]  pair_first;
  logic [1:0]  pair_second;
  logic        pair_first_found;
  logic        pair_second_found;
  operand_t    pair_first_operand;
  operand_t    pair_second_operand;
  logic [16:0] pair_first_magnitude;
  logic [16:0] pair_second_magnitude;
  logic        pair_first_below;
  logic        pair_second_below;
  logic [13:0] pair_state;
  logic [3:0]  search_below;

  // every candidate is held to the threshold while the search runs
  always_comb
    for (int b = 0; b < 4; b++)
      search_below[b] = below_threshold(search_magnitude[b],
                                        threshold_shift(search_operand[b].x, (search_step == 2'd0) ? 5'd0 : state_word[13:9]),
                                        limit);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= search_valid;

  always_ff @(posedge clk) begin
      pair_step             <= search_step;
      pair_first            <= first_winner;
      pair_second           <= second_winner;
      pair_first_found      <= first_found;
      pair_second_found     <= second_found;
      pair_first_operand    <= search_operand[first_winner];
      pair_second_operand   <= search_operand[second_winner];
      pair_first_magnitude  <= search_magnitude[first_winner];
      pair_second_magnitude <= search_magnitude[second_winner];
      pair_first_below      <= search_below[first_winner];
      pair_second_below     <= search_below[second_winner];
      pair_state            <= (search_step == 2'd0) ? '0 : state_word[13:0];
    end

  logic        take_second;
  logic [1:0]  winner;
  operand_t    winner_operand;
  logic        winner_below;

  always_comb begin
    take_second = !pair_first_found ||
                  (pair_second_found && larger(pair_second_magnitude, pair_second_operand.x, pair_first_magnitude, pair_first_operand.x));
    winner = take_second ? pair_second : pair_first;
    winner_operand = take_second ? pair_second_operand : pair_first_operand;
    winner_below = take_second ? pair_second_below : pair_first_below;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pivot_write <= 1'b0;
      recip_valid <= 1'b0;
    end else begin
      pivot_write <= pair_valid;
      recip_valid <= pair_valid;
    end

  always_ff @(posedge clk) begin
      pivot_row_q    <= winner;
      pivot_list     <= with_pivot(pair_state[5:0], pair_step, winner);
      pivot_singular <= pair_state[8] || ((pair_step != 2'd0) && winner_below);
      pivot_top      <= pair_state[13:9];
      recip_pivot    <= winner_operand;
    end

  logic reciprocal_clk;

  mde_clock_gate u_reciprocal_gate (
    .clk     (clk),
    .en      (recip_out_valid),
    .scan_en (scan_en),
    .gclk    (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk)
    reciprocal_latest <= recip_result;

  // pass 1 and pass 2 operations
  logic [7:0]       pass1_step_of;
  logic [7:0]       pass2_step_of;
  lane_op_t [3:0]   row_op;
  logic             row_op_valid;
  operand_t [3:0]   multiplier;

  assign pass1_step_of = step_of_row(pass1.pivots);
  assign pass2_step_of = step_of_row(pass2.pivots);

  always_comb begin
    row_op = '0;
    row_op_valid = 1'b0;
    if (kind_3 == READ_PASS1) begin
      row_op_valid = 1'b1;
      for (int i = 0; i < 4; i++) begin
        row_op[i].first      = 1'b1;
        row_op[i].last       = 1'b1;
        row_op[i].final_step = (pass1.step == 2'd3);
        row_op[i].m          = reciprocal_latest;
        row_op[i].b          = (2'(i) == pass1.pivot) ? MINUS_ONE : read_operand[i];
        if (pass1.step == 2'd3)
          row_op[i].tag = {pass1.singular, pass1_step_of[2 * i +: 2], entry(H_BASE, pass1.u, pass1.pivots[7:6])};
        else
          row_op[i].tag = {1'b0, 2'(i), entry(target_base(pass1.step), pass1.u, pass1.step)};
      end
    end else if (kind_3 == READ_COL) begin
      row_op_valid = 1'b1;
      for (int i = 0; i < 4; i++) begin
        row_op[i].first      = 1'b1;
        row_op[i].last       = 1'b1;
        row_op[i].final_step = (pass2.step == 2'd3);
        row_op[i].addend     = (2'(i) != pass2.pivot);
        row_op[i].m          = multiplier[i];
        row_op[i].b          = read_operand[pass2.pivot];
        row_op[i].a          = read_operand[i];
        if (pass2.step == 2'd3)
          row_op[i].tag = {pass2.singular, pass2_step_of[2 * i +: 2],
                           entry(H_BASE, pass2.u, pass2.pivots[2 * other_column(column_3, 2'd3) +: 2])};
        else
          row_op[i].tag = {1'b0, 2'(i), entry(target_base(pass2.step), pass2.u, other_column(column_3, pass2.step))};
      end
    end
  end

  // column maximum
  // Only the H words of step 0 reach it, so the words are taken in the fixed format without the
  // late format select. Every pair is compared at once, and the running maximum's base, chosen
  // from registers, joins the same compare stage.
  logic [4:0][16:0] maximum_input;
  logic [4:0][4:0]  not_below;
  logic [4:0]       column_wins;
  logic [4:0]       running_wins;
  logic [16:0]      column_max_now;
  logic [16:0]      h_max_next;
  logic [16:0]      h_max;

  always_comb begin
    for (int b = 0; b < 4; b++)
      maximum_input[b] = magnitude(unpack_fixed(rd_data[b]));
    maximum_input[4] = (column_3 == 2'd0) ? pass2.column_max : h_max;

    // ties go to the lower input
    not_below = '0;
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++) begin
        not_below[i][j] = (maximum_input[i] >= maximum_input[j]);
        not_below[j][i] = !not_below[i][j];
      end

    column_max_now = '0;
    h_max_next = '0;
    for (int i = 0; i < 5; i++) begin
      column_wins[i] = (i < 4);
      running_wins[i] = 1'b1;
      for (int j = 0; j < 5; j++)
        if (j != i) begin
          if (j < 4)
            column_wins[i] = column_wins[i] && not_below[i][j];
          running_wins[i] = running_wins[i] && not_below[i][j];
        end
      column_max_now = column_max_now | (column_wins[i] ? maximum_input[i] : '0);
      h_max_next = h_max_next | (running_wins[i] ? maximum_input[i] : '0);
    end
  end

  assign column_write = (kind_3 == READ_PASS1) && (pass1.step == 2'd0);
  assign column_max_pass1 = column_max_now;

  // pass 2 multipliers, from the column that pass 1 wrote
  logic multiplier_clk;

  mde_clock_gate u_multiplier_gate (
    .clk     (clk),
    .en      (kind_3 == READ_MLOAD),
    .scan_en (scan_en),
    .gclk    (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk)
    for (int i = 0; i < 4; i++)
      multiplier[i] <= unpack_word(rd_data[(pass2.step == 2'd3) ? pass2_step_of[2 * i +: 2] : 2'(i)]);

  // With three lanes, row 3 follows a cycle later on lane 0.
  lane_op_t held_op;
  logic     held_valid;
  logic     held_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= row_op_valid && (USED == 3);

  mde_clock_gate u_held_gate (
    .clk     (clk),
    .en      (row_op_valid),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk)
    held_op <= row_op[3];

  always_comb begin
    op_valid = '0;
    op = '0;
    for (int l = 0; l < USED; l++) begin
      op_valid[l] = row_op_valid;
      op[l] = row_op[l];
    end
    if (held_valid) begin
      op_valid[0] = 1'b1;
      op[0] = held_op;
    end
  end

  // step 0 checks its pivot once every entry of H has been seen
  logic        top_valid;
  logic [4:0]  h_top;
  logic        state_pending;
  logic [8:0]  state_address;
  logic [31:0] state_data;
  logic        state_ready;

  logic        maximum_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      top_valid <= 1'b0;
    else
      top_valid <= (kind_3 == READ_COL) && (pass2.step == 2'd0) && (column_3 == 2'd2);

  mde_clock_gate u_maximum_gate (
    .clk     (clk),
    .en      (kind_3 == READ_COL && pass2.step == 2'd0),
    .scan_en (scan_en),
    .gclk    (maximum_clk)
  );

  // The top bit of the maximum is the top bit of all its inputs together, which is known sooner.
  always_ff @(posedge maximum_clk or negedge rst_n)
    if (!rst_n) begin
      h_max <= '0;
      h_top <= '0;
    end else begin
      h_max <= h_max_next;
      h_top <= bit_length(maximum_input[0] | maximum_input[1] | maximum_input[2] | maximum_input[3] | maximum_input[4]);
    end

  // state word of steps 0 to 2
  logic [4:0]  top_now;
  logic        step0_singular;
  logic [5:0]  top_u;
  logic [5:0]  top_pivots;
  logic [16:0] top_column_max;
  logic        top_clk;

  mde_clock_gate u_top_gate (
    .clk     (clk),
    .en      (kind_3 == READ_COL && column_3 == 2'd2),
    .scan_en (scan_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_u          <= pass2.u;
    top_pivots     <= pass2.pivots[5:0];
    top_column_max <= pass2.column_max;
  end

  assign top_now = h_top;
  assign step0_singular = below_threshold_first(top_column_max, top_now, limit);

  logic state_write;
  logic state_clk;

  assign state_write = kind_3 == READ_COL && column_3 == 2'd2 && pass2.step != 2'd0 && pass2.step != 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state_pending  <= 1'b0;
      singular_count <= '0;
    end else begin
      if (begin_inverse)
        singular_count <= '0;
      if (kind_3 == READ_MLOAD && pass2.step == 2'd3 && pass2.singular)
        singular_count <= singular_count + 6'd1;
      if (state_ready)
        state_pending <= 1'b0;
      if (top_valid || state_write)
        state_pending <= 1'b1;
    end

  mde_clock_gate u_state_gate (
    .clk     (clk),
    .en      (top_valid || state_write),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk)
    if (top_valid) begin
      state_address <= STATE_BASE + {3'd0, top_u};
      state_data    <= {18'd0, top_now, step0_singular, 2'd0, top_pivots};
    end else begin
      state_address <= STATE_BASE + {3'd0, pass2.u};
      state_data    <= {18'd0, pass2.top, pass2.singular, 2'd0, pass2.pivots[5:0]};
    end

  // bank writes, state word in a free cycle
  always_comb begin
    wr_en = '0;
    wr_addr = '0;
    wr_data = '0;
    for (int l = 0; l < USED; l++)
      if (res_valid[l]) begin
        wr_en[res_tag[l][10:9]]   = 1'b1;
        wr_addr[res_tag[l][10:9]] = res_tag[l][8:0];
        wr_data[res_tag[l][10:9]] = res_tag[l][11] ? SINGULAR_WORD : res_word[l];
      end
    state_ready = state_pending && !wr_en[0];
    if (state_ready) begin
      wr_en[0]   = 1'b1;
      wr_addr[0] = state_address;
      wr_data[0] = state_data;
    end
  end

endmodule
