`timescale 1ns/1ps
module front_reset_tb;
  import mde_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic             s_axis_tready;
  logic             smp_valid;
  logic [15:0]      smp_re;
  logic [15:0]      smp_im;
  logic             smp_first;
  sym_tag_t         smp_tag;
  logic             smp_drop;
  logic             fft_ready;
  ctx_t [1:0]       ctx_table;
  logic             frame_active;
  logic             fo_valid;
  logic [15:0]      fo_re;
  logic [15:0]      fo_im;
  logic [1:0]       fo_chan;
  logic [5:0]       fo_bin;
  logic             fo_first;
  logic             fo_last;
  sym_tag_t         fo_tag;
  logic             data_sink_ready;
  logic             rq_valid;
  sym_tag_t         rq_tag;
  logic             rq_half;
  logic             rq_pilots_ready;
  logic             rq_full;
  logic [31:0]      ro_rd_data;
  logic [3:0]       ch_wr_en;
  logic [8:0]       ch_wr_addr;
  logic [3:0][31:0] ch_wr_data;
  logic             ch_rd_en;
  logic [8:0]       ch_rd_addr;
  logic             h_ready;
  logic             h_ctx;
  logic             probe;

  mde_ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_tdata      (32'h0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (1'b0),
    .s_axis_tuser      (1'b0),
    .cfg_enable        (1'b1),
    .cfg_ready         (1'b1),
    .cfg_points_enable (1'b1),
    .cfg_threshold     (16'h0040),
    .inv_done          (1'b0),
    .inv_ctx           (1'b0),
    .ctx_retire        (2'b00),
    .ctx_table         (ctx_table),
    .frame_active      (frame_active),
    .smp_valid         (smp_valid),
    .smp_re            (smp_re),
    .smp_im            (smp_im),
    .smp_first         (smp_first),
    .smp_tag           (smp_tag),
    .smp_drop          (smp_drop),
    .fft_ready         (fft_ready)
  );

  mde_fft u_fft (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  mde_reorder u_reorder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .rq_pop          (1'b0),
    .ro_rd_en        (1'b0),
    .ro_rd_addr      (9'h0),
    .ro_rd_data      (ro_rd_data)
  );

  mde_chest u_chest (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .bank_rd_data  ('0),
    .combine_grant (1'b0),
    .h_ready       (h_ready),
    .h_ctx         (h_ctx)
  );

  function automatic logic control_unknown();
    control_unknown = $isunknown({s_axis_tready, smp_valid, smp_first, smp_drop, smp_tag, fft_ready, ctx_table, frame_active,
                                  fo_valid, fo_first, fo_last, fo_tag, data_sink_ready, rq_valid, rq_tag, rq_half,
                                  rq_pilots_ready, rq_full, ch_wr_en, ch_wr_addr, ch_rd_en, ch_rd_addr, h_ready, h_ctx});
  endfunction

  // control outputs known during reset and after it, from unknown register contents
  initial begin
    probe = 1'bx;
    if (!$isunknown(probe))
      $fatal(1, "FAIL front_reset: this check needs a four-state simulator");
    repeat (3) @(negedge clk);
    if (control_unknown())
      $fatal(1, "FAIL front_reset: unknown control output in reset");
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (control_unknown())
      $fatal(1, "FAIL front_reset: unknown control output after reset");
    $display("front_reset: control outputs known in reset and after it");
    $display("PASS front_reset");
    $finish;
  end

endmodule
