module bergamot_mde #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import mde_pkg::*;

  // reset synchronizers
  logic core_rst_n;
  logic cfg_rst_sync_n;

  mde_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  mde_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // the chains are stitched in the layout
  assign scan_out = '0;

  // configuration and status
  logic        cfg_enable;
  logic        cfg_points_enable;
  logic [15:0] cfg_threshold;
  logic        cfg_clear_counters;
  logic        cfg_ready;
  logic [31:0] cnt_frames;
  logic [31:0] cnt_errors;
  logic [31:0] cnt_singular;
  logic [7:0]  last_code;
  logic        error_seen;
  logic        frame_active;
  logic        frame_active_sync;
  logic        core_out_of_reset;

  // status read by the configuration domain: synchronous reset, so it changes only at timed edges
  always_ff @(posedge clk) begin
    core_out_of_reset <= core_rst_n;
    frame_active_sync <= core_rst_n & frame_active;
  end

  mde_regs u_regs (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_sync_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .cfg_enable         (cfg_enable),
    .cfg_points_enable  (cfg_points_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_clear_counters (cfg_clear_counters),
    .cfg_ready          (cfg_ready),
    .cnt_frames         (cnt_frames),
    .cnt_errors         (cnt_errors),
    .cnt_singular       (cnt_singular),
    .last_code          (last_code),
    .error_seen         (error_seen),
    .frame_active       (frame_active_sync),
    .core_reset_active  (~core_out_of_reset)
  );

  // ingest
  logic            smp_valid;
  logic [15:0]     smp_re;
  logic [15:0]     smp_im;
  logic            smp_first;
  sym_tag_t        smp_tag;
  logic            smp_drop;
  logic            fft_ready;
  ctx_t [1:0]      ctx_table;
  logic            inv_done;
  logic            inv_ctx;
  logic [1:0]      ctx_retire;

  mde_ingest u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .cfg_enable        (cfg_enable),
    .cfg_ready         (cfg_ready),
    .cfg_points_enable (cfg_points_enable),
    .cfg_threshold     (cfg_threshold),
    .inv_done          (inv_done),
    .inv_ctx           (inv_ctx),
    .ctx_retire        (ctx_retire),
    .ctx_table         (ctx_table),
    .smp_valid         (smp_valid),
    .smp_re            (smp_re),
    .smp_im            (smp_im),
    .smp_first         (smp_first),
    .smp_tag           (smp_tag),
    .smp_drop          (smp_drop),
    .fft_ready         (fft_ready),
    .frame_active      (frame_active)
  );

  // fft
  logic            fo_valid;
  logic [15:0]     fo_re;
  logic [15:0]     fo_im;
  logic [1:0]      fo_chan;
  logic [5:0]      fo_bin;
  logic            fo_first;
  logic            fo_last;
  sym_tag_t        fo_tag;
  logic            data_sink_ready;

  mde_fft u_fft (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_re          (smp_re),
    .smp_im          (smp_im),
    .smp_first       (smp_first),
    .smp_tag         (smp_tag),
    .smp_drop        (smp_drop),
    .fft_ready       (fft_ready),
    .fo_valid        (fo_valid),
    .fo_re           (fo_re),
    .fo_im           (fo_im),
    .fo_chan         (fo_chan),
    .fo_bin          (fo_bin),
    .fo_first        (fo_first),
    .fo_last         (fo_last),
    .fo_tag          (fo_tag),
    .data_sink_ready (data_sink_ready)
  );

  // reorder buffer
  logic            rq_valid;
  sym_tag_t        rq_tag;
  logic            rq_half;
  logic            rq_pilots_ready;
  logic            rq_full;
  logic            rq_pop;
  logic            ro_rd_en;
  logic [8:0]      ro_rd_addr;
  logic [31:0]     ro_rd_data;

  mde_reorder u_reorder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fo_valid        (fo_valid),
    .fo_re           (fo_re),
    .fo_im           (fo_im),
    .fo_chan         (fo_chan),
    .fo_bin          (fo_bin),
    .fo_first        (fo_first),
    .fo_last         (fo_last),
    .fo_tag          (fo_tag),
    .data_sink_ready (data_sink_ready),
    .rq_valid        (rq_valid),
    .rq_tag          (rq_tag),
    .rq_half         (rq_half),
    .rq_pilots_ready (rq_pilots_ready),
    .rq_full         (rq_full),
    .rq_pop          (rq_pop),
    .ro_rd_en        (ro_rd_en),
    .ro_rd_addr      (ro_rd_addr),
    .ro_rd_data      (ro_rd_data)
  );

  // channel estimator
  logic [3:0]      ch_wr_en;
  logic [8:0]      ch_wr_addr;
  logic [3:0][31:0] ch_wr_data;
  logic            ch_rd_en;
  logic [8:0]      ch_rd_addr;
  logic [3:0][31:0] bank_rd_data;
  logic            combine_grant;
  logic            h_ready;
  logic            h_ctx;

  mde_chest u_chest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fo_valid      (fo_valid),
    .fo_re         (fo_re),
    .fo_im         (fo_im),
    .fo_chan       (fo_chan),
    .fo_bin        (fo_bin),
    .fo_first      (fo_first),
    .fo_last       (fo_last),
    .fo_tag        (fo_tag),
    .ch_wr_en      (ch_wr_en),
    .ch_wr_addr    (ch_wr_addr),
    .ch_wr_data    (ch_wr_data),
    .ch_rd_en      (ch_rd_en),
    .ch_rd_addr    (ch_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .combine_grant (combine_grant),
    .h_ready       (h_ready),
    .h_ctx         (h_ctx)
  );

  // inversion and equalization array
  logic            pil_valid;
  sym_tag_t        pil_tag;
  logic [1:0]      pil_j;
  logic [3:0][31:0] pil_x;
  logic            bd_valid;
  logic            bd_ready;
  logic [1:0]      bd_kind;
  sym_tag_t        bd_tag;
  logic [5:0]      bd_d;
  logic            bd_singular;
  logic [3:0][31:0] bd_x;
  logic [5:0]      bd_singular_count;

  mde_array #(
    .LANES (LANES)
  ) u_array (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ctx_table         (ctx_table),
    .ch_wr_en          (ch_wr_en),
    .ch_wr_addr        (ch_wr_addr),
    .ch_wr_data        (ch_wr_data),
    .ch_rd_en          (ch_rd_en),
    .ch_rd_addr        (ch_rd_addr),
    .bank_rd_data      (bank_rd_data),
    .combine_grant     (combine_grant),
    .h_ready           (h_ready),
    .h_ctx             (h_ctx),
    .inv_done          (inv_done),
    .inv_ctx           (inv_ctx),
    .rq_valid          (rq_valid),
    .rq_tag            (rq_tag),
    .rq_half           (rq_half),
    .rq_pilots_ready   (rq_pilots_ready),
    .rq_full           (rq_full),
    .rq_pop            (rq_pop),
    .ro_rd_en          (ro_rd_en),
    .ro_rd_addr        (ro_rd_addr),
    .ro_rd_data        (ro_rd_data),
    .pil_valid         (pil_valid),
    .pil_tag           (pil_tag),
    .pil_j             (pil_j),
    .pil_x             (pil_x),
    .bd_valid          (bd_valid),
    .bd_ready          (bd_ready),
    .bd_kind           (bd_kind),
    .bd_tag            (bd_tag),
    .bd_d              (bd_d),
    .bd_singular       (bd_singular),
    .bd_x              (bd_x),
    .bd_singular_count (bd_singular_count)
  );

  // phase tracker
  logic            cf_valid;
  logic            cf_ready;
  sym_tag_t        cf_tag;
  logic [3:0][31:0] cf_coef;
  logic [3:0][15:0] cf_angle;

  mde_phase u_phase (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .pil_valid (pil_valid),
    .pil_tag   (pil_tag),
    .pil_j     (pil_j),
    .pil_x     (pil_x),
    .cf_valid  (cf_valid),
    .cf_ready  (cf_ready),
    .cf_tag    (cf_tag),
    .cf_coef   (cf_coef),
    .cf_angle  (cf_angle)
  );

  // back end
  mde_back u_back (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ctx_table          (ctx_table),
    .bd_valid           (bd_valid),
    .bd_ready           (bd_ready),
    .bd_kind            (bd_kind),
    .bd_tag             (bd_tag),
    .bd_d               (bd_d),
    .bd_singular        (bd_singular),
    .bd_x               (bd_x),
    .bd_singular_count  (bd_singular_count),
    .cf_valid           (cf_valid),
    .cf_ready           (cf_ready),
    .cf_tag             (cf_tag),
    .cf_coef            (cf_coef),
    .cf_angle           (cf_angle),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .cfg_clear_counters (cfg_clear_counters),
    .cnt_frames         (cnt_frames),
    .cnt_errors         (cnt_errors),
    .cnt_singular       (cnt_singular),
    .last_code          (last_code),
    .error_seen         (error_seen),
    .ctx_retire         (ctx_retire)
  );

endmodule
