module mde_egress
  import mde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ctx_t [1:0]  ctx_table,
  input  logic        cfg_clear_counters,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [1:0]  ev_kind,
  input  sym_tag_t    ev_tag,
  input  logic [5:0]  ev_d,
  input  logic [1:0]  ev_stream,
  input  logic        ev_singular,
  input  logic        ev_total,
  input  logic [63:0] ev_data,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  output logic [1:0]  ctx_retire,
  output logic [31:0] cnt_frames,
  output logic [31:0] cnt_errors,
  output logic [31:0] cnt_singular,
  output logic [7:0]  last_code,
  output logic        error_seen
);

  // record layouts
  ctx_t        frame_context;
  logic [7:0]  symbols;
  logic [63:0] record;
  logic        keep;

  assign frame_context = ctx_table[ev_tag.ctx];
  assign keep = ev_kind != REC_POINT || frame_context.points_enable;

  always_comb
    case (ev_kind)
      REC_POINT:
        record = {15'd0, ev_singular, ev_tag.index, ev_stream, data_to_bin(ev_d), ev_data[31:0]};
      REC_PHASE:
        record = ev_data;
      REC_EVM:
        record = {23'd0, ev_total, ev_stream, ev_total ? 6'd0 : data_to_bin(ev_d), ev_data[31:0]};
      default:
        record = {32'd0, frame_context.seq, 2'd0, ev_data[5:0], symbols, 5'd0, ev_tag.code};
    endcase

  // data symbols of the frame so far, one per phase record
  logic take;

  assign take = ev_valid && ev_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      symbols <= 8'd0;
    else if (take && ev_kind == REC_STATUS)
      symbols <= 8'd0;
    else if (take && ev_kind == REC_PHASE)
      symbols <= symbols + 8'd1;

  // output register slice with a skid entry, so that ready is registered both ways
  logic        push;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_ctx;
  logic        out_ctx;
  logic        out_free;

  assign push = take && keep;
  assign ev_ready = !skid_valid;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= REC_POINT;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid || push;
      if (skid_valid || push) begin
        m_axis_tuser <= skid_valid ? skid_user : ev_kind;
        m_axis_tlast <= skid_valid ? skid_user == REC_STATUS : ev_kind == REC_STATUS;
      end
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (out_free) begin
      m_axis_tdata <= skid_valid ? skid_data : record;
      out_ctx <= skid_valid ? skid_ctx : ev_tag.ctx;
    end

  // The skid enable includes m_axis_tready through out_free, so it arrives
  // with the port's input delay.
  logic skid_clk;

  mde_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (push && !out_free),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= record;
    skid_user <= ev_kind;
    skid_ctx <= ev_tag.ctx;
  end

  // status record sent: retire its context and count it one cycle later
  logic       sent;
  logic [2:0] sent_code;
  logic [5:0] sent_singular;
  logic       sent_ctx;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sent <= 1'b0;
    else
      sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    sent_code <= m_axis_tdata[2:0];
    sent_singular <= m_axis_tdata[21:16];
    sent_ctx <= out_ctx;
  end

  assign ctx_retire = {sent && sent_ctx, sent && !sent_ctx};

  // counters read by the configuration domain: synchronous reset; an event
  // in the cycle that starts a clear is counted after it, and the last code
  // is kept by a clear
  logic clear_seen;
  logic clear;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      clear_seen <= 1'b0;
    else
      clear_seen <= cfg_clear_counters;

  assign clear = cfg_clear_counters && !clear_seen;

  // the synchronous reset is part of the enable, so the gate opens for it
  logic counter_clk;

  mde_clock_gate u_counter_gate (
    .clk     (clk),
    .en      (!rst_n || clear || sent),
    .scan_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk)
    if (!rst_n) begin
      cnt_frames <= 32'd0;
      cnt_errors <= 32'd0;
      cnt_singular <= 32'd0;
      last_code <= 8'd0;
    end else begin
      if (clear) begin
        cnt_frames <= 32'(sent && sent_code == CODE_OK);
        cnt_errors <= 32'(sent && sent_code != CODE_OK);
        cnt_singular <= sent ? 32'(sent_singular) : 32'd0;
      end else if (sent) begin
        if (sent_code == CODE_OK)
          cnt_frames <= cnt_frames + 32'd1;
        else
          cnt_errors <= cnt_errors + 32'd1;
        cnt_singular <= cnt_singular + 32'(sent_singular);
      end
      if (sent)
        last_code <= 8'(sent_code);
    end

  // sticky error flag, set as ERRORS counts; a set wins over a clear on one edge
  always_ff @(posedge clk)
    if (!rst_n)
      error_seen <= 1'b0;
    else if (sent && sent_code != CODE_OK)
      error_seen <= 1'b1;
    else if (clear)
      error_seen <= 1'b0;

endmodule
