module mde_chest
  import mde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fo_valid,
  input  logic [15:0]      fo_re,
  input  logic [15:0]      fo_im,
  input  logic [1:0]       fo_chan,
  input  logic [5:0]       fo_bin,
  input  logic             fo_first,
  input  logic             fo_last,
  input  sym_tag_t         fo_tag,

  output logic [3:0]       ch_wr_en,
  output logic [8:0]       ch_wr_addr,
  output logic [3:0][31:0] ch_wr_data,
  output logic             ch_rd_en,
  output logic [8:0]       ch_rd_addr,
  input  logic [3:0][31:0] bank_rd_data,
  input  logic             combine_grant,
  output logic             h_ready,
  output logic             h_ctx
);

  localparam int USED = 52;
  localparam int H_BASE = 208;
  localparam int LAST_READ = 4 * 4 * USED - 1;

  // long training sequence in used-index order, bit u set where L[u] = -1
  localparam logic [USED-1:0] LTF_NEGATIVE = 52'b0000_1010_1100_1111_1010_1001_1000_0010_1001_1000_0001_0100_1100;

  // where P[s][t] = -1 in the training matrix
  function automatic logic training_negative(input logic [1:0] s, input logic [1:0] t);
    case (s)
      2'd0: training_negative = (t != 2'd0);
      2'd1: training_negative = (t == 2'd3);
      2'd2: training_negative = (t == 2'd1);
      default: training_negative = (t == 2'd2);
    endcase
  endfunction

  function automatic logic [8:0] symbol_base(input logic [1:0] t);
    symbol_base = 9'(t) * 9'(USED);
  endfunction

  // FFT outputs registered at the input
  logic        train_valid;
  logic        train_last;
  logic [1:0]  train_chan;
  logic [5:0]  train_bin;
  logic [1:0]  train_symbol;
  logic        train_ctx;
  logic [31:0] train_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      train_valid <= 1'b0;
      train_last <= 1'b0;
    end else begin
      train_valid <= fo_valid && fo_tag.kind == KIND_TRAIN;
      train_last <= fo_valid && fo_tag.kind == KIND_TRAIN && fo_last && fo_tag.index == 8'd3;
    end

  always_ff @(posedge clk)
    if (fo_valid) begin
      train_chan <= fo_chan;
      train_bin <= fo_bin;
      train_symbol <= fo_tag.index[1:0];
      train_ctx <= fo_tag.ctx;
      train_word <= {fo_im, fo_re};
    end

  // sequence
  typedef enum logic [1:0] {
    COLLECT,
    WAIT_GRANT,
    COMBINE,
    DRAIN
  } state_t;

  state_t     state;
  logic [9:0] step;
  logic       read_done;
  logic       write_done;
  logic       last_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= COLLECT;
      step <= '0;
      h_ctx <= 1'b0;
      h_ready <= 1'b0;
    end else begin
      h_ready <= 1'b0;
      case (state)
        COLLECT:
          if (train_last) begin
            state <= WAIT_GRANT;
            h_ctx <= train_ctx;
          end
        WAIT_GRANT:
          if (combine_grant)
            state <= COMBINE;
        COMBINE: begin
          step <= step + 10'd1;
          if (read_done) begin
            state <= DRAIN;
            step <= '0;
          end
        end
        default:
          if (write_done)
            state <= COLLECT;
      endcase
      if (last_write)
        h_ready <= 1'b1;
    end

  // reads: training word t of subcarrier u, once for each column s
  logic [5:0] step_used;
  logic [1:0] step_column;
  logic [1:0] step_symbol;

  assign step_used = step[9:4];
  assign step_column = step[3:2];
  assign step_symbol = step[1:0];
  assign read_done = (step == 10'(LAST_READ));

  // read request and its bookkeeping, one stage per cycle of bank latency
  logic       read_valid [4];
  logic [5:0] read_used [4];
  logic [1:0] read_column [4];
  logic [1:0] read_symbol [4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ch_rd_en <= 1'b0;
      ch_rd_addr <= '0;
      for (int k = 0; k < 4; k++) begin
        read_valid[k] <= 1'b0;
        read_used[k] <= '0;
        read_column[k] <= '0;
        read_symbol[k] <= '0;
      end
    end else begin
      ch_rd_en <= (state == COMBINE);
      ch_rd_addr <= symbol_base(step_symbol) + 9'(step_used);
      read_valid[0] <= (state == COMBINE);
      read_used[0] <= step_used;
      read_column[0] <= step_column;
      read_symbol[0] <= step_symbol;
      for (int k = 1; k < 4; k++) begin
        read_valid[k] <= read_valid[k - 1];
        read_used[k] <= read_used[k - 1];
        read_column[k] <= read_column[k - 1];
        read_symbol[k] <= read_symbol[k - 1];
      end
    end

  // bank data registered at the input
  logic [3:0][31:0] sample;
  logic             sample_clk;

  mde_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (read_valid[2]),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk)
    sample <= bank_rd_data;

  // Accumulate sum over t of P[s][t] * L[u] * Y_t, per bank and component. No
  // row of P has four equal signs, so the sum stays within 18 bits and H = sum / 4
  // fits 16 bits.
  logic               subtract;
  logic signed [17:0] sum_re [4];
  logic signed [17:0] sum_im [4];
  logic signed [17:0] term_re [4];
  logic signed [17:0] term_im [4];
  logic               sum_complete;
  logic [5:0]         sum_used;
  logic [1:0]         sum_column;

  // the sign and the restart are decoded a cycle ahead, off the adders' select fan-out
  logic first_term;

  always_ff @(posedge clk) begin
    subtract <= training_negative(read_column[2], read_symbol[2]) ^ LTF_NEGATIVE[read_used[2]];
    first_term <= read_symbol[2] == 2'd0;
  end

  always_comb
    for (int r = 0; r < 4; r++) begin
      term_re[r] = 18'(signed'(sample[r][15:0]));
      term_im[r] = 18'(signed'(sample[r][31:16]));
    end

  logic sum_clk;

  mde_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (read_valid[3]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk)
    for (int r = 0; r < 4; r++) begin
      if (first_term) begin
        sum_re[r] <= subtract ? -term_re[r] : term_re[r];
        sum_im[r] <= subtract ? -term_im[r] : term_im[r];
      end else begin
        sum_re[r] <= subtract ? sum_re[r] - term_re[r] : sum_re[r] + term_re[r];
        sum_im[r] <= subtract ? sum_im[r] - term_im[r] : sum_im[r] + term_im[r];
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_complete <= 1'b0;
      sum_used <= '0;
      sum_column <= '0;
    end else begin
      sum_complete <= read_valid[3] && read_symbol[3] == 2'd3;
      sum_used <= read_used[3];
      sum_column <= read_column[3];
    end

  assign write_done = sum_complete && sum_used == 6'(USED - 1) && sum_column == 2'd3;

  // writes: training words as they arrive, then H at 208 + 4u + s
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ch_wr_en <= '0;
      ch_wr_addr <= '0;
    end else if (sum_complete) begin
      ch_wr_en <= 4'hf;
      ch_wr_addr <= 9'(H_BASE) + {1'b0, sum_used, sum_column};
    end else if (train_valid && bin_is_used(train_bin)) begin
      ch_wr_en <= 4'(1) << train_chan;
      ch_wr_addr <= symbol_base(train_symbol) + 9'(bin_to_used(train_bin));
    end else begin
      ch_wr_en <= '0;
    end

  // H is in the banks once the last write has been presented
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      last_write <= 1'b0;
    else
      last_write <= write_done;

  // write data: H words, else training words
  logic write_data_clk;

  mde_clock_gate u_write_data_gate (
    .clk     (clk),
    .en      (sum_complete || train_valid),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk)
    if (sum_complete) begin
      for (int r = 0; r < 4; r++)
        ch_wr_data[r] <= {sum_im[r][17:2], sum_re[r][17:2]};
    end else if (train_valid) begin
      for (int r = 0; r < 4; r++)
        ch_wr_data[r] <= train_word;
    end

endmodule
