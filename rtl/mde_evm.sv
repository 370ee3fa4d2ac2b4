module mde_evm
  import mde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ctx_t [1:0]  ctx_table,

  input  logic        rt_valid,
  output logic        rt_ready,
  input  logic [1:0]  rt_kind,
  input  sym_tag_t    rt_tag,
  input  logic [5:0]  rt_d,
  input  logic [1:0]  rt_stream,
  input  logic        rt_singular,
  input  logic [63:0] rt_data,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [1:0]  ev_kind,
  output sym_tag_t    ev_tag,
  output logic [5:0]  ev_d,
  output logic [1:0]  ev_stream,
  output logic        ev_singular,
  output logic        ev_total,
  output logic [63:0] ev_data
);

  localparam int SUMS = 192;
  localparam int RECORDS = SUMS + 4;
  localparam int DEPTH = 4;
  localparam int STAGES = 7;

  typedef enum logic [1:0] {
    PASS,
    DRAIN,
    READOUT
  } state_t;

  state_t state;

  // forward register: points, phases and the status item
  logic        forward_valid;
  logic        forward_pop;
  logic [1:0]  forward_kind;
  sym_tag_t    forward_tag;
  logic [5:0]  forward_d;
  logic [1:0]  forward_stream;
  logic        forward_singular;
  logic [63:0] forward_data;

  logic        take;
  logic        take_point;
  logic        take_end;
  logic        end_of_readout;
  sym_tag_t    end_tag;
  logic [5:0]  end_count;

  assign forward_pop = forward_valid && ev_ready && state != READOUT;
  assign rt_ready = state == PASS && (!forward_valid || forward_pop);
  assign take = rt_valid && rt_ready;
  assign take_point = take && rt_kind == BUNDLE_POINTS;
  assign take_end = take && rt_kind == BUNDLE_FRAME_END && rt_tag.code == CODE_OK;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      forward_valid <= 1'b0;
    else if ((take && !take_end) || end_of_readout)
      forward_valid <= 1'b1;
    else if (forward_pop)
      forward_valid <= 1'b0;

  // The first accumulation stage loads on take_point, which differs from this
  // enable only at symbol and frame ends, so it shares the gate and keeps its condition.
  logic forward_clk;

  mde_clock_gate u_forward_gate (
    .clk     (clk),
    .en      (take || end_of_readout),
    .scan_en (scan_en),
    .gclk    (forward_clk)
  );

  always_ff @(posedge forward_clk)
    if (end_of_readout) begin
      forward_kind <= REC_STATUS;
      forward_tag <= end_tag;
      forward_data <= {58'd0, end_count};
    end else if (take && !take_end) begin
      case (rt_kind)
        BUNDLE_POINTS:     forward_kind <= REC_POINT;
        BUNDLE_SYMBOL_END: forward_kind <= REC_PHASE;
        default:           forward_kind <= REC_STATUS;
      endcase
      forward_tag <= rt_tag;
      forward_d <= rt_d;
      forward_stream <= rt_stream;
      forward_singular <= rt_singular;
      forward_data <= rt_data;
    end

  logic end_clk;

  mde_clock_gate u_end_gate (
    .clk     (clk),
    .en      (take_end),
    .scan_en (scan_en),
    .gclk    (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_tag <= rt_tag;
    end_count <= rt_data[5:0];
  end

  // accumulation pipeline, never stalled
  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], take_point};

  logic [2:0]  modulation;
  logic [2:0]  mod_1;
  logic [15:0] i_1;
  logic [15:0] q_1;
  logic [7:0]  address_1;
  logic        first_1;
  logic        singular_1;

  always_comb
    case (rt_stream)
      2'd0:    modulation = ctx_table[rt_tag.ctx].mod0;
      2'd1:    modulation = ctx_table[rt_tag.ctx].mod1;
      2'd2:    modulation = ctx_table[rt_tag.ctx].mod2;
      default: modulation = ctx_table[rt_tag.ctx].mod3;
    endcase

  always_ff @(posedge forward_clk)
    if (take_point) begin
      mod_1 <= modulation;
      i_1 <= rt_data[15:0];
      q_1 <= rt_data[31:16];
      address_1 <= {rt_d, rt_stream};
      first_1 <= rt_tag.index == 8'd0;
      singular_1 <= rt_singular;
    end

  // magnitudes
  logic [2:0]  mod_2;
  logic [15:0] abs_i_2;
  logic [15:0] abs_q_2;
  logic [7:0]  address_2;
  logic        first_2;
  logic        singular_2;

  always_ff @(posedge clk) begin
    mod_2 <= mod_1;
    abs_i_2 <= i_1[15] ? -i_1 : i_1;
    abs_q_2 <= q_1[15] ? -q_1 : q_1;
    address_2 <= address_1;
    first_2 <= first_1;
    singular_2 <= singular_1;
  end

  // nearest level on each axis, as a magnitude
  function automatic logic [15:0] reference(input logic [15:0] magnitude, input logic [2:0] mod);
    logic [6:0] index;
    logic [2:0] top;
    case (mod)
      MOD_QAM16: begin
        index = 7'(magnitude >> 11);
        top = 3'd1;
      end
      MOD_QAM64: begin
        index = 7'(magnitude >> 10);
        top = 3'd3;
      end
      MOD_QAM256: begin
        index = 7'(magnitude >> 9);
        top = 3'd7;
      end
      default: begin
        index = 7'(magnitude >> 12);
        top = 3'd0;
      end
    endcase
    if (index > 7'(top))
      index = 7'(top);
    case (mod)
      MOD_QAM16:  reference = 16'({index[2:0], 1'b1}) << 10;
      MOD_QAM64:  reference = 16'({index[2:0], 1'b1}) << 9;
      MOD_QAM256: reference = 16'({index[2:0], 1'b1}) << 8;
      default:    reference = 16'({index[2:0], 1'b1}) << 11;
    endcase
  endfunction

  logic [15:0] abs_i_3;
  logic [15:0] abs_q_3;
  logic [15:0] ref_i_3;
  logic [15:0] ref_q_3;
  logic [7:0]  address_3;
  logic        first_3;
  logic        singular_3;

  always_ff @(posedge clk) begin
    abs_i_3 <= abs_i_2;
    abs_q_3 <= abs_q_2;
    ref_i_3 <= reference(abs_i_2, mod_2);
    ref_q_3 <= mod_2 == MOD_BPSK ? 16'd0 : reference(abs_q_2, mod_2);
    address_3 <= address_2;
    first_3 <= first_2;
    singular_3 <= singular_2;
  end

  // error magnitudes; the sum is read from here, two cycles ahead of the add
  logic [15:0] error_i_4;
  logic [15:0] error_q_4;
  logic [7:0]  address_4;
  logic        first_4;
  logic        singular_4;

  always_ff @(posedge clk) begin
    error_i_4 <= abs_i_3 >= ref_i_3 ? abs_i_3 - ref_i_3 : ref_i_3 - abs_i_3;
    error_q_4 <= abs_q_3 >= ref_q_3 ? abs_q_3 - ref_q_3 : ref_q_3 - abs_q_3;
    address_4 <= address_3;
    first_4 <= first_3;
    singular_4 <= singular_3;
  end

  // squares in byte halves, the high byte's products split again by nibble of the other factor
  logic [11:0] high_upper_i_5;
  logic [11:0] high_lower_i_5;
  logic [11:0] cross_upper_i_5;
  logic [11:0] cross_lower_i_5;
  logic [15:0] low_i_5;
  logic [11:0] high_upper_q_5;
  logic [11:0] high_lower_q_5;
  logic [11:0] cross_upper_q_5;
  logic [11:0] cross_lower_q_5;
  logic [15:0] low_q_5;
  logic [7:0]  address_5;
  logic        first_5;
  logic        singular_5;

  always_ff @(posedge clk) begin
    high_upper_i_5 <= error_i_4[15:8] * error_i_4[15:12];
    high_lower_i_5 <= error_i_4[15:8] * error_i_4[11:8];
    cross_upper_i_5 <= error_i_4[15:8] * error_i_4[7:4];
    cross_lower_i_5 <= error_i_4[15:8] * error_i_4[3:0];
    low_i_5 <= error_i_4[7:0] * error_i_4[7:0];
    high_upper_q_5 <= error_q_4[15:8] * error_q_4[15:12];
    high_lower_q_5 <= error_q_4[15:8] * error_q_4[11:8];
    cross_upper_q_5 <= error_q_4[15:8] * error_q_4[7:4];
    cross_lower_q_5 <= error_q_4[15:8] * error_q_4[3:0];
    low_q_5 <= error_q_4[7:0] * error_q_4[7:0];
    address_5 <= address_4;
    first_5 <= first_4;
    singular_5 <= singular_4;
  end

  // squares per axis
  logic [31:0] square_i_6;
  logic [31:0] square_q_6;
  logic [7:0]  address_6;
  logic        first_6;
  logic        singular_6;

  always_ff @(posedge clk) begin
    square_i_6 <= {high_upper_i_5, 20'd0} + {4'd0, high_lower_i_5, 16'd0} + {7'd0, cross_upper_i_5, 13'd0} +
                  {11'd0, cross_lower_i_5, 9'd0} + {16'd0, low_i_5};
    square_q_6 <= {high_upper_q_5, 20'd0} + {4'd0, high_lower_q_5, 16'd0} + {7'd0, cross_upper_q_5, 13'd0} +
                  {11'd0, cross_lower_q_5, 9'd0} + {16'd0, low_q_5};
    address_6 <= address_5;
    first_6 <= first_5;
    singular_6 <= singular_5;
  end

  // read-modify-write of the sum; the first data symbol writes without reading
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        readout_read;
  logic [7:0]  readout_address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= (stage_valid[4] && !first_4) || readout_read;
      write_enable <= stage_valid[7];
    end

  always_ff @(posedge clk)
    read_address <= state == READOUT ? readout_address : address_4;

  function automatic logic [31:0] saturating_sum(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    saturating_sum = sum[32] ? 32'hffffffff : sum[31:0];
  endfunction

  logic [31:0] error_7;
  logic [7:0]  address_7;
  logic        first_7;

  always_ff @(posedge clk) begin
    error_7 <= singular_6 ? 32'd0 : square_i_6 + square_q_6;
    address_7 <= address_6;
    first_7 <= first_6;
  end

  always_ff @(posedge clk) begin
    write_address <= address_7;
    write_data <= first_7 ? error_7 : saturating_sum(read_data, error_7);
  end

  mde_sram_256x32 u_evm_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

  // stream totals, restarted by the first point of the frame; one gate per stream
  logic [3:0][31:0] totals;
  logic [31:0]      total_next;
  logic [3:0]       total_clk;

  assign total_next = (first_7 && address_7[7:2] == 6'd0) ? error_7 : saturating_sum(totals[address_7[1:0]], error_7);

  for (genvar k = 0; k < 4; k++) begin : g_total
    mde_clock_gate u_total_gate (
      .clk     (clk),
      .en      (stage_valid[7] && address_7[1:0] == 2'(k)),
      .scan_en (scan_en),
      .gclk    (total_clk[k])
    );

    always_ff @(posedge total_clk[k])
      totals[k] <= total_next;
  end

  // readout: reads ahead of the output as far as the buffer has room
  logic [DEPTH-1:0][31:0] buffer;
  logic [1:0]             buffer_write;
  logic [1:0]             buffer_read;
  logic [2:0]             buffer_count;
  logic [2:0]             in_flight;
  logic [2:0]             read_pipe;
  logic [7:0]             issued;
  logic [7:0]             sent;
  logic                   readout_valid;
  logic                   readout_pop;
  logic                   buffer_push;

  assign readout_valid = state == READOUT && (sent >= 8'(SUMS) || buffer_count != 3'd0);
  assign readout_pop = readout_valid && ev_ready;
  assign buffer_push = read_pipe[2];
  assign in_flight = 3'(read_pipe[0]) + 3'(read_pipe[1]) + 3'(read_pipe[2]);
  assign readout_read = state == READOUT && issued < 8'(SUMS) &&
                        buffer_count + in_flight - 3'(readout_pop && sent < 8'(SUMS)) < 3'(DEPTH);
  assign readout_address = issued;
  assign end_of_readout = readout_pop && sent == 8'(RECORDS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= PASS;
      read_pipe <= 3'd0;
      issued <= 8'd0;
      sent <= 8'd0;
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], readout_read};
      case (state)
        PASS:
          if (take_end)
            state <= DRAIN;
        DRAIN:
          if (!forward_valid && stage_valid == '0 && !write_enable) begin
            state <= READOUT;
            issued <= 8'd0;
            sent <= 8'd0;
          end
        default:
          if (end_of_readout)
            state <= PASS;
      endcase
      if (readout_read)
        issued <= issued + 8'd1;
      if (readout_pop)
        sent <= sent + 8'd1;
      if (buffer_push)
        buffer_write <= buffer_write + 2'd1;
      if (readout_pop && sent < 8'(SUMS))
        buffer_read <= buffer_read + 2'd1;
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(readout_pop && sent < 8'(SUMS));
    end

  logic buffer_clk;

  mde_clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (buffer_push),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk)
    buffer[buffer_write] <= read_data;

  // output: the forward register, or the readout in d-major order with the totals last
  always_comb
    if (state == READOUT) begin
      ev_valid = readout_valid;
      ev_kind = REC_EVM;
      ev_tag = end_tag;
      ev_d = sent >= 8'(SUMS) ? 6'd0 : sent[7:2];
      ev_stream = sent[1:0];
      ev_singular = 1'b0;
      ev_total = sent >= 8'(SUMS);
      ev_data = {32'd0, sent >= 8'(SUMS) ? totals[sent[1:0]] : buffer[buffer_read]};
    end else begin
      ev_valid = forward_valid;
      ev_kind = forward_kind;
      ev_tag = forward_tag;
      ev_d = forward_d;
      ev_stream = forward_stream;
      ev_singular = forward_singular;
      ev_total = 1'b0;
      ev_data = forward_data;
    end

endmodule
