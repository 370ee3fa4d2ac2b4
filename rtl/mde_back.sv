module mde_back
  import mde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  ctx_t [1:0]   ctx_table,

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

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         cfg_clear_counters,
  output logic [31:0]  cnt_frames,
  output logic [31:0]  cnt_errors,
  output logic [31:0]  cnt_singular,
  output logic [7:0]   last_code,
  output logic         error_seen,
  output logic [1:0]   ctx_retire
);

  // rotated points, symbol ends and frame ends
  logic        rt_valid;
  logic        rt_ready;
  logic [1:0]  rt_kind;
  sym_tag_t    rt_tag;
  logic [5:0]  rt_d;
  logic [1:0]  rt_stream;
  logic        rt_singular;
  logic [63:0] rt_data;

  mde_rotator u_rotator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bd_valid          (bd_valid),
    .bd_ready          (bd_ready),
    .bd_kind           (bd_kind),
    .bd_tag            (bd_tag),
    .bd_d              (bd_d),
    .bd_singular       (bd_singular),
    .bd_x              (bd_x),
    .bd_singular_count (bd_singular_count),
    .cf_valid          (cf_valid),
    .cf_ready          (cf_ready),
    .cf_tag            (cf_tag),
    .cf_coef           (cf_coef),
    .cf_angle          (cf_angle),
    .rt_valid          (rt_valid),
    .rt_ready          (rt_ready),
    .rt_kind           (rt_kind),
    .rt_tag            (rt_tag),
    .rt_d              (rt_d),
    .rt_stream         (rt_stream),
    .rt_singular       (rt_singular),
    .rt_data           (rt_data)
  );

  // record items: points, phases, sums and the status
  logic        ev_valid;
  logic        ev_ready;
  logic [1:0]  ev_kind;
  sym_tag_t    ev_tag;
  logic [5:0]  ev_d;
  logic [1:0]  ev_stream;
  logic        ev_singular;
  logic        ev_total;
  logic [63:0] ev_data;

  mde_evm u_evm (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ctx_table   (ctx_table),
    .rt_valid    (rt_valid),
    .rt_ready    (rt_ready),
    .rt_kind     (rt_kind),
    .rt_tag      (rt_tag),
    .rt_d        (rt_d),
    .rt_stream   (rt_stream),
    .rt_singular (rt_singular),
    .rt_data     (rt_data),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_kind     (ev_kind),
    .ev_tag      (ev_tag),
    .ev_d        (ev_d),
    .ev_stream   (ev_stream),
    .ev_singular (ev_singular),
    .ev_total    (ev_total),
    .ev_data     (ev_data)
  );

  mde_egress u_egress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ctx_table          (ctx_table),
    .cfg_clear_counters (cfg_clear_counters),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .ev_kind            (ev_kind),
    .ev_tag             (ev_tag),
    .ev_d               (ev_d),
    .ev_stream          (ev_stream),
    .ev_singular        (ev_singular),
    .ev_total           (ev_total),
    .ev_data            (ev_data),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .ctx_retire         (ctx_retire),
    .cnt_frames         (cnt_frames),
    .cnt_errors         (cnt_errors),
    .cnt_singular       (cnt_singular),
    .last_code          (last_code),
    .error_seen         (error_seen)
  );

endmodule
