module mde_rotator
  import mde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bd_valid,
  output logic         bd_ready,
  input  logic [1:0]   bd_kind,
  input  sym_tag_t     bd_tag,
  input  logic [5:0]   bd_d,
  input  logic         bd_singular,
  input  logic [127:0] bd_x,
  input  logic [5:0]   bd_singular_count,

  input  logic         cf_valid,
  output logic         cf_ready,
  input  sym_tag_t     cf_tag,
  input  logic [127:0] cf_coef,
  input  logic [63:0]  cf_angle,

  output logic         rt_valid,
  input  logic         rt_ready,
  output logic [1:0]   rt_kind,
  output sym_tag_t     rt_tag,
  output logic [5:0]   rt_d,
  output logic [1:0]   rt_stream,
  output logic         rt_singular,
  output logic [63:0]  rt_data
);

  localparam int STAGES = 4;

  // the pipeline moves only while the output buffer has room for its last stage
  logic       advance;
  logic [1:0] out_count;

  assign advance = out_count != 2'd2;

  // bundle being serialized
  logic         held_valid;
  logic [1:0]   held_kind;
  sym_tag_t     held_tag;
  logic [5:0]   held_d;
  logic         held_singular;
  logic [127:0] held_x;
  logic [5:0]   held_count;
  logic [1:0]   stream;

  logic issue;
  logic finished;
  logic orphan;
  logic matching;

  // A set that is not the symbol's own belongs to a discarded symbol: it is
  // dropped when it is queued at its frame's end, or before the next points if
  // it turns up later. No later frame of the same context can have a set queued
  // at that end, since its descriptor waits for this frame's status record.
  assign matching = cf_tag.ctx == held_tag.ctx && cf_tag.index == held_tag.index;
  assign orphan = held_valid && cf_valid &&
                  ((held_kind == BUNDLE_FRAME_END && cf_tag.ctx == held_tag.ctx) || (held_kind == BUNDLE_POINTS && !matching));

  always_comb begin
    issue = 1'b0;
    finished = 1'b0;
    if (held_valid && advance)
      case (held_kind)
        BUNDLE_POINTS: begin
          issue = cf_valid && matching;
          finished = cf_valid && matching && stream == 2'd3;
        end
        BUNDLE_SYMBOL_END: begin
          issue = cf_valid;
          finished = cf_valid;
        end
        default: begin
          issue = !orphan;
          finished = !orphan;
        end
      endcase
  end

  assign bd_ready = !held_valid || finished;
  assign cf_ready = orphan || (issue && held_kind == BUNDLE_SYMBOL_END);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid <= 1'b0;
      stream <= 2'd0;
    end else begin
      if (bd_valid && bd_ready)
        held_valid <= 1'b1;
      else if (finished)
        held_valid <= 1'b0;
      if (issue && held_kind == BUNDLE_POINTS)
        stream <= stream + 2'd1;
    end

  logic held_clk;

  mde_clock_gate u_held_gate (
    .clk     (clk),
    .en      (bd_valid && bd_ready),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_kind <= bd_kind;
    held_tag <= bd_tag;
    held_d <= bd_d;
    held_singular <= bd_singular;
    held_x <= bd_x;
    held_count <= bd_singular_count;
  end

  // angles of the symbol, kept until its end leaves the pipeline
  logic [63:0] angle_hold;
  logic        angle_clk;

  mde_clock_gate u_angle_gate (
    .clk     (clk),
    .en      (issue && held_kind == BUNDLE_SYMBOL_END),
    .scan_en (scan_en),
    .gclk    (angle_clk)
  );

  always_ff @(posedge angle_clk)
    angle_hold <= cf_angle;

  // item fields along the pipeline
  logic [STAGES:1]       stage_valid;
  logic [STAGES:1][1:0]  stage_kind;
  sym_tag_t [STAGES:1]   stage_tag;
  logic [STAGES:1][5:0]  stage_d;
  logic [STAGES:1][1:0]  stage_stream;
  logic [STAGES:1]       stage_singular;
  logic [STAGES:1][5:0]  stage_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[STAGES-1:1], issue};

  always_ff @(posedge clk)
    if (advance) begin
      stage_kind[1] <= held_kind;
      stage_tag[1] <= held_tag;
      stage_d[1] <= held_d;
      stage_stream[1] <= stream;
      stage_singular[1] <= held_singular;
      stage_count[1] <= held_count;
      for (int k = 2; k <= STAGES; k++) begin
        stage_kind[k] <= stage_kind[k-1];
        stage_tag[k] <= stage_tag[k-1];
        stage_d[k] <= stage_d[k-1];
        stage_stream[k] <= stage_stream[k-1];
        stage_singular[k] <= stage_singular[k-1];
        stage_count[k] <= stage_count[k-1];
      end
    end

  // operands
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;

  always_ff @(posedge clk)
    if (advance) begin
      x_re <= held_x[32*stream +: 16];
      x_im <= held_x[32*stream+16 +: 16];
      c_re <= cf_coef[32*stream +: 16];
      c_im <= cf_coef[32*stream+16 +: 16];
    end

  // partial products: each coefficient split into a signed high and an unsigned low byte
  logic signed [23:0] re_re_high;
  logic signed [24:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [24:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [24:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [24:0] im_re_low;

  always_ff @(posedge clk)
    if (advance) begin
      re_re_high <= x_re * signed'(c_re[15:8]);
      re_re_low <= x_re * signed'({1'b0, c_re[7:0]});
      im_im_high <= x_im * signed'(c_im[15:8]);
      im_im_low <= x_im * signed'({1'b0, c_im[7:0]});
      re_im_high <= x_re * signed'(c_im[15:8]);
      re_im_low <= x_re * signed'({1'b0, c_im[7:0]});
      im_re_high <= x_im * signed'(c_re[15:8]);
      im_re_low <= x_im * signed'({1'b0, c_re[7:0]});
    end

  // sums with the rounding half
  localparam logic signed [32:0] HALF = 33'sd8192;

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_ff @(posedge clk)
    if (advance) begin
      product_re <= (33'(re_re_high) <<< 8) + 33'(re_re_low) - (33'(im_im_high) <<< 8) - 33'(im_im_low) + HALF;
      product_im <= (33'(re_im_high) <<< 8) + 33'(re_im_low) + (33'(im_re_high) <<< 8) + 33'(im_re_low) + HALF;
    end

  // Q4.12 result, saturated
  function automatic logic [15:0] saturate(input logic signed [32:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 14);
    if (shifted > 19'sd32767)
      saturate = 16'h7fff;
    else if (shifted < -19'sd32768)
      saturate = 16'h8000;
    else
      saturate = shifted[15:0];
  endfunction

  logic [31:0] point;

  always_ff @(posedge clk)
    if (advance)
      point <= {saturate(product_im), saturate(product_re)};

  // output buffer
  logic              out_push;
  logic              out_pop;
  logic [63:0]       last_data;
  logic [1:0][1:0]   out_kind;
  sym_tag_t [1:0]    out_tag;
  logic [1:0][5:0]   out_d;
  logic [1:0][1:0]   out_stream;
  logic [1:0]        out_singular;
  logic [1:0][63:0]  out_data;
  logic              out_write;
  logic              out_read;

  assign out_push = advance && stage_valid[STAGES];
  assign out_pop = rt_valid && rt_ready;

  always_comb
    case (stage_kind[STAGES])
      BUNDLE_POINTS:     last_data = {32'd0, point};
      BUNDLE_SYMBOL_END: last_data = angle_hold;
      default:           last_data = {58'd0, stage_count[STAGES]};
    endcase

  // each entry has its own gate, so that it is clocked only on its own writes
  logic [1:0] output_clk;

  for (genvar e = 0; e < 2; e++) begin : g_output
    mde_clock_gate u_output_gate (
      .clk     (clk),
      .en      (out_push && out_write == 1'(e)),
      .scan_en (scan_en),
      .gclk    (output_clk[e])
    );

    always_ff @(posedge output_clk[e]) begin
      out_kind[e] <= stage_kind[STAGES];
      out_tag[e] <= stage_tag[STAGES];
      out_d[e] <= stage_d[STAGES];
      out_stream[e] <= stage_stream[STAGES];
      out_singular[e] <= stage_singular[STAGES];
      out_data[e] <= last_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_count <= 2'd0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      if (out_push)
        out_write <= !out_write;
      if (out_pop)
        out_read <= !out_read;
      case ({out_push, out_pop})
        2'b10:   out_count <= out_count + 2'd1;
        2'b01:   out_count <= out_count - 2'd1;
        default: out_count <= out_count;
      endcase
    end

  assign rt_valid = out_count != 2'd0;
  assign rt_kind = out_kind[out_read];
  assign rt_tag = out_tag[out_read];
  assign rt_d = out_d[out_read];
  assign rt_stream = out_stream[out_read];
  assign rt_singular = out_singular[out_read];
  assign rt_data = out_data[out_read];

endmodule
