module mde_array
  import mde_pkg::*;
  import mde_array_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  ctx_t [1:0]       ctx_table,
  input  logic             rq_valid,
  input  sym_tag_t         rq_tag,
  input  logic             rq_half,
  input  logic             rq_pilots_ready,
  input  logic             rq_full,
  output logic             rq_pop,
  output logic             ro_rd_en,
  output logic [8:0]       ro_rd_addr,
  input  logic [31:0]      ro_rd_data,
  input  logic [3:0]       ch_wr_en,
  input  logic [8:0]       ch_wr_addr,
  input  logic [3:0][31:0] ch_wr_data,
  input  logic             ch_rd_en,
  input  logic [8:0]       ch_rd_addr,
  output logic [3:0][31:0] bank_rd_data,
  output logic             combine_grant,
  input  logic             h_ready,
  input  logic             h_ctx,
  output logic             inv_done,
  output logic             inv_ctx,
  output logic             pil_valid,
  output sym_tag_t         pil_tag,
  output logic [1:0]       pil_j,
  output logic [3:0][31:0] pil_x,
  output logic             bd_valid,
  input  logic             bd_ready,
  output logic [1:0]       bd_kind,
  output sym_tag_t         bd_tag,
  output logic [5:0]       bd_d,
  output logic             bd_singular,
  output logic [3:0][31:0] bd_x,
  output logic [5:0]       bd_singular_count
);

  // Lanes beyond four would only shorten the inverse, which the bank reads bound, so they are not built.
  localparam int USED = (LANES < 4) ? LANES : 4;

  localparam logic [1:0] CONTEXT_IDLE = 2'd0;
  localparam logic [1:0] CONTEXT_BUSY = 2'd1;
  localparam logic [1:0] CONTEXT_DONE = 2'd2;

  // frame contexts
  logic [1:0][1:0] context_state;
  logic [1:0][5:0] context_singular;
  logic            inverse_ctx;
  logic            inverse_start;
  logic            inverse_busy;
  logic            inverse_done;
  logic [5:0]      inverse_singular;
  logic            end_release;
  logic            end_ctx;
  logic [1:0]      ctx_done;
  logic [1:0]      ctx_idle;

  assign inverse_start = h_ready && !inverse_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      context_state    <= '0;
      context_singular <= '0;
      inverse_ctx      <= 1'b0;
      inv_done         <= 1'b0;
      inv_ctx          <= 1'b0;
      combine_grant    <= 1'b0;
    end else begin
      inv_done <= 1'b0;
      if (inverse_start) begin
        context_state[h_ctx] <= CONTEXT_BUSY;
        inverse_ctx          <= h_ctx;
      end
      if (inverse_done) begin
        context_state[inverse_ctx]    <= CONTEXT_DONE;
        context_singular[inverse_ctx] <= inverse_singular;
        inv_done                      <= 1'b1;
        inv_ctx                       <= inverse_ctx;
      end
      if (end_release && context_state[end_ctx] == CONTEXT_DONE)
        context_state[end_ctx] <= CONTEXT_IDLE;
      combine_grant <= (context_state[0] == CONTEXT_IDLE) && (context_state[1] == CONTEXT_IDLE) && !h_ready;
    end

  always_comb
    for (int c = 0; c < 2; c++) begin
      ctx_done[c] = (context_state[c] == CONTEXT_DONE);
      ctx_idle[c] = (context_state[c] == CONTEXT_IDLE);
    end

  // An END entry of a frame without an inverse must not overtake one that is about to start: the
  // channel estimator has all training words once it has written the 208 of the last symbol.
  logic [7:0] training_words;
  logic       h_expected;
  logic [2:0] training_count;

  always_comb begin
    training_count = '0;
    for (int b = 0; b < 4; b++)
      training_count = training_count + 3'(ch_wr_en[b]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      training_words <= '0;
    else if (h_ready || (ch_wr_en != '0 && ch_wr_addr < 9'd156))
      training_words <= '0;
    else if (ch_wr_en != '0 && ch_wr_addr < 9'd208 && training_words < 8'd208)
      training_words <= training_words + 8'(training_count);

  assign h_expected = (training_words >= 8'd208);

  // sequencers
  logic [3:0]             inverse_rd_en;
  logic [3:0][8:0]        inverse_rd_addr;
  logic [3:0]             inverse_wr_en;
  logic [3:0][8:0]        inverse_wr_addr;
  logic [3:0][31:0]       inverse_wr_data;
  logic [3:0]             equalizer_rd_en;
  logic [3:0][8:0]        equalizer_rd_addr;
  logic [USED-1:0]        inverse_op_valid;
  lane_op_t [USED-1:0]    inverse_op;
  logic [USED-1:0]        equalizer_op_valid;
  lane_op_t [USED-1:0]    equalizer_op;
  logic [USED-1:0]        lane_valid;
  logic [USED-1:0][31:0]  lane_word;
  logic [USED-1:0][TAG_BITS-1:0] lane_tag;
  logic                   recip_valid;
  operand_t               recip_pivot;
  logic                   recip_out_valid;
  operand_t               recip_result;

  mde_array_inverse #(
    .LANES (USED)
  ) u_inverse (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (inverse_start),
    .threshold       (ctx_table[h_ctx].threshold),
    .busy            (inverse_busy),
    .done            (inverse_done),
    .singular_count  (inverse_singular),
    .rd_en           (inverse_rd_en),
    .rd_addr         (inverse_rd_addr),
    .rd_data         (bank_rd_data),
    .wr_en           (inverse_wr_en),
    .wr_addr         (inverse_wr_addr),
    .wr_data         (inverse_wr_data),
    .op_valid        (inverse_op_valid),
    .op              (inverse_op),
    .res_valid       (lane_valid),
    .res_word        (lane_word),
    .res_tag         (lane_tag),
    .recip_valid     (recip_valid),
    .recip_pivot     (recip_pivot),
    .recip_out_valid (recip_out_valid),
    .recip_result    (recip_result)
  );

  mde_array_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (recip_valid),
    .pivot     (recip_pivot),
    .out_valid (recip_out_valid),
    .result    (recip_result)
  );

  mde_array_equalizer #(
    .LANES (USED)
  ) u_equalizer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rq_valid           (rq_valid),
    .rq_tag             (rq_tag),
    .rq_half            (rq_half),
    .rq_pilots_ready    (rq_pilots_ready),
    .rq_full            (rq_full),
    .rq_pop             (rq_pop),
    .ro_rd_en           (ro_rd_en),
    .ro_rd_addr         (ro_rd_addr),
    .ro_rd_data         (ro_rd_data),
    .rd_en              (equalizer_rd_en),
    .rd_addr            (equalizer_rd_addr),
    .rd_data            (bank_rd_data),
    .ctx_done           (ctx_done),
    .ctx_idle           (ctx_idle),
    .h_expected         (h_expected),
    .ctx_singular_count (context_singular),
    .end_release        (end_release),
    .end_ctx            (end_ctx),
    .op_valid           (equalizer_op_valid),
    .op                 (equalizer_op),
    .res_valid          (lane_valid),
    .res_word           (lane_word),
    .res_tag            (lane_tag),
    .pil_valid          (pil_valid),
    .pil_tag            (pil_tag),
    .pil_j              (pil_j),
    .pil_x              (pil_x),
    .bd_valid           (bd_valid),
    .bd_ready           (bd_ready),
    .bd_kind            (bd_kind),
    .bd_tag             (bd_tag),
    .bd_d               (bd_d),
    .bd_singular        (bd_singular),
    .bd_x               (bd_x),
    .bd_singular_count  (bd_singular_count)
  );

  // lanes
  for (genvar l = 0; l < USED; l++) begin : g_lane
    mde_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .op_valid  (inverse_op_valid[l] || equalizer_op_valid[l]),
      .op        (inverse_op_valid[l] ? inverse_op[l] : equalizer_op[l]),
      .out_valid (lane_valid[l]),
      .out_word  (lane_word[l]),
      .out_tag   (lane_tag[l])
    );
  end

  // bank ports
  logic [3:0]       bank_wr_en;
  logic [3:0][8:0]  bank_wr_addr;
  logic [3:0][31:0] bank_wr_data;
  logic [3:0]       bank_rd_en;
  logic [3:0][8:0]  bank_rd_addr;

  always_comb
    for (int b = 0; b < 4; b++) begin
      bank_wr_en[b]   = inverse_busy ? inverse_wr_en[b] : ch_wr_en[b];
      bank_wr_addr[b] = inverse_busy ? inverse_wr_addr[b] : ch_wr_addr;
      bank_wr_data[b] = inverse_busy ? inverse_wr_data[b] : ch_wr_data[b];
      bank_rd_en[b]   = inverse_rd_en[b] || equalizer_rd_en[b] || ch_rd_en;
      if (inverse_rd_en[b])
        bank_rd_addr[b] = inverse_rd_addr[b];
      else if (equalizer_rd_en[b])
        bank_rd_addr[b] = equalizer_rd_addr[b];
      else
        bank_rd_addr[b] = ch_rd_addr;
    end

  mde_sram_512x32 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[0])
  );

  mde_sram_512x32 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[1])
  );

  mde_sram_512x32 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_rd_data[2])
  );

  mde_sram_512x32 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (bank_rd_data[3])
  );

endmodule
