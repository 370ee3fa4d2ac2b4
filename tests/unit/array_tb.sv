`timescale 1ns/1ps
module array_tb;
  import mde_pkg::*;
  import mde_array_pkg::*;

  parameter int LANES = 4;

  localparam int TIMEOUT = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // vectors
  logic [31:0]  h_words [2 * 4 * 208];
  logic [31:0]  w_words [2 * (4 * 208 + 52)];
  logic [31:0]  y_words [3 * 256];
  logic [127:0] pilots [12];
  logic [136:0] bundles [150];
  int pilot_total;
  int bundle_total;
  int expected_singular [2];
  int thresholds [2];

  int failures = 0;
  int checks = 0;

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20)
        $display("%0t: %s", $time, what);
    end
  endtask

  // unit under test
  ctx_t [1:0]       ctx_table;
  logic             rq_valid;
  sym_tag_t         rq_tag;
  logic             rq_half;
  logic             rq_pilots_ready;
  logic             rq_full;
  logic             rq_pop;
  logic             ro_rd_en;
  logic [8:0]       ro_rd_addr;
  logic [31:0]      ro_rd_data;
  logic [3:0]       ch_wr_en = '0;
  logic [8:0]       ch_wr_addr = '0;
  logic [3:0][31:0] ch_wr_data = '0;
  logic             ch_rd_en = 1'b0;
  logic [8:0]       ch_rd_addr = '0;
  logic [3:0][31:0] bank_rd_data;
  logic             combine_grant;
  logic             h_ready = 1'b0;
  logic             h_ctx = 1'b0;
  logic             inv_done;
  logic             inv_ctx;
  logic             pil_valid;
  sym_tag_t         pil_tag;
  logic [1:0]       pil_j;
  logic [3:0][31:0] pil_x;
  logic             bd_valid;
  logic             bd_ready = 1'b0;
  logic [1:0]       bd_kind;
  sym_tag_t         bd_tag;
  logic [5:0]       bd_d;
  logic             bd_singular;
  logic [3:0][31:0] bd_x;
  logic [5:0]       bd_singular_count;

  mde_array #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .ctx_table         (ctx_table),
    .rq_valid          (rq_valid),
    .rq_tag            (rq_tag),
    .rq_half           (rq_half),
    .rq_pilots_ready   (rq_pilots_ready),
    .rq_full           (rq_full),
    .rq_pop            (rq_pop),
    .ro_rd_en          (ro_rd_en),
    .ro_rd_addr        (ro_rd_addr),
    .ro_rd_data        (ro_rd_data),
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

  // reorder buffer: two-cycle read, halves of 256 words
  logic [31:0] reorder [512];
  logic [8:0]  reorder_address;
  logic        reorder_read;

  always @(posedge clk) begin
    reorder_read <= ro_rd_en;
    reorder_address <= ro_rd_addr;
    ro_rd_data <= reorder_read ? reorder[reorder_address] : 'x;
  end

  // queue of entries: DATA symbols and frame ENDs
  sym_tag_t queue_tag [8];
  logic     queue_half [8];
  int       queue_length = 0;
  int       head = 0;
  int       head_age = 0;
  int       pilot_delay = 8;
  int       full_delay = 30;
  bit       throughput;

  // with +throughput the queue and the rotator never wait, and each data symbol's time is reported
  initial
    throughput = $test$plusargs("throughput");

  assign rq_valid = (head < queue_length);
  assign rq_tag = queue_tag[head];
  assign rq_half = queue_half[head];
  assign rq_pilots_ready = rq_valid && head_age >= pilot_delay;
  assign rq_full = rq_valid && head_age >= full_delay;

  always @(posedge clk)
    if (rq_pop) begin
      check(rq_valid, "pop without a head");
      if (throughput && rq_tag.kind == KIND_DATA)
        $display("FIGURE array_symbol_cycles %0d (LANES %0d)", head_age + 1, LANES);
      head <= head + 1;
      head_age <= 0;
      pilot_delay <= throughput ? 0 : 4 + $urandom % 40;
      full_delay <= throughput ? 0 : 44 + $urandom % 40;
    end else if (rq_valid) begin
      head_age <= head_age + 1;
    end

  task automatic push(input logic [1:0] kind, input logic ctx, input int index, input logic [2:0] code, input logic half);
    queue_tag[queue_length] = '{ctx: ctx, kind: kind, index: 8'(index), code: code};
    queue_half[queue_length] = half;
    queue_length++;
  endtask

  task automatic load_symbol(input int n, input logic half);
    for (int k = 0; k < 256; k++)
      reorder[256 * half + k] = y_words[256 * n + k];
  endtask

  // rotator: random backpressure, and a long hold at the first bundle of every symbol
  int   hold = 0;
  logic first_bundle = 1'b1;

  always @(posedge clk) begin
    if (bd_valid && bd_ready)
      first_bundle <= (bd_kind != BUNDLE_POINTS);
    if (hold > 0)
      hold <= hold - 1;
    else if (bd_valid && first_bundle && bd_kind == BUNDLE_POINTS && !bd_ready)
      hold <= 60;
    bd_ready <= throughput || (hold <= 1) && !(bd_valid && first_bundle && bd_kind == BUNDLE_POINTS && hold == 0 && !bd_ready) && ($urandom % 8 != 0);
  end

  // output checks
  int pilot_seen = 0;
  int bundle_seen = 0;

  always @(posedge clk)
    if (rst_n && pil_valid) begin
      check(pilot_seen < pilot_total, "too many pilots");
      check(pil_j == 2'(pilot_seen % 4), $sformatf("pilot %0d: index %0d", pilot_seen, pil_j));
      check(pil_x === pilots[pilot_seen], $sformatf("pilot %0d: got %h expected %h", pilot_seen, pil_x, pilots[pilot_seen]));
      pilot_seen++;
    end

  always @(posedge clk)
    if (rst_n && bd_valid && bd_ready) begin
      logic [136:0] want;
      want = bundles[bundle_seen];
      check(bundle_seen < bundle_total, "too many bundles");
      check(bd_kind == want[136:135], $sformatf("bundle %0d: kind %0d expected %0d", bundle_seen, bd_kind, want[136:135]));
      if (want[136:135] == BUNDLE_POINTS) begin
        check(bd_d == want[134:129], $sformatf("bundle %0d: d %0d expected %0d", bundle_seen, bd_d, want[134:129]));
        check(bd_singular == want[128], $sformatf("bundle %0d: singular", bundle_seen));
        check(bd_x === want[127:0], $sformatf("bundle %0d (d %0d): got %h expected %h", bundle_seen, bd_d, bd_x, want[127:0]));
      end
      if (want[136:135] == BUNDLE_FRAME_END)
        check(bd_singular_count == want[134:129], $sformatf("frame end: singular %0d expected %0d", bd_singular_count, want[134:129]));
      bundle_seen++;
    end

  // channel estimator: H into the banks once the W region is free, then the inverse
  task automatic estimate(input int f, input logic ctx);
    int start;
    wait (combine_grant);
    @(posedge clk);
    for (int a = 0; a < 208; a++) begin
      ch_wr_en <= 4'hF;
      ch_wr_addr <= 9'(208 + a);
      for (int r = 0; r < 4; r++)
        ch_wr_data[r] <= h_words[(4 * f + r) * 208 + a];
      @(posedge clk);
    end
    ch_wr_en <= '0;
    h_ready <= 1'b1;
    h_ctx <= ctx;
    @(posedge clk);
    h_ready <= 1'b0;
    start = $time / 10;
    @(posedge clk);
    check(!combine_grant, "grant high after h_ready");
    do @(posedge clk); while (!inv_done);
    check(inv_ctx == ctx, "inv_ctx");
    $display("FIGURE inverse_cycles %0d (LANES %0d)", $time / 10 - start, LANES);
    @(posedge clk);

    // W and the state words, straight from the macros
    for (int r = 0; r < 4; r++)
      for (int a = 0; a < 208; a++) begin
        logic [31:0] got;
        case (r)
          0: got = dut.u_bank0.u_macro.mem[208 + a];
          1: got = dut.u_bank1.u_macro.mem[208 + a];
          2: got = dut.u_bank2.u_macro.mem[208 + a];
          default: got = dut.u_bank3.u_macro.mem[208 + a];
        endcase
        check(got === w_words[f * (4 * 208 + 52) + r * 208 + a],
              $sformatf("frame %0d W bank %0d u %0d r %0d: got %h expected %h", f, r, a / 4, a % 4, got, w_words[f * (4 * 208 + 52) + r * 208 + a]));
      end
    for (int u = 0; u < 52; u++)
      check(dut.u_bank0.u_macro.mem[416 + u] === w_words[f * (4 * 208 + 52) + 4 * 208 + u],
            $sformatf("frame %0d state u %0d: got %h expected %h", f, u, dut.u_bank0.u_macro.mem[416 + u], w_words[f * (4 * 208 + 52) + 4 * 208 + u]));
  endtask

  initial begin
    string directory;
    int counts [6];
    int file;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "no +vectors=DIR");
    $readmemh({directory, "/h_words.hex"}, h_words);
    $readmemh({directory, "/w_words.hex"}, w_words);
    $readmemh({directory, "/y_words.hex"}, y_words);
    $readmemh({directory, "/pilots.hex"}, pilots);
    $readmemh({directory, "/bundles.hex"}, bundles);
    file = $fopen({directory, "/array_counts.txt"}, "r");
    if (file == 0)
      $fatal(1, "no array_counts.txt");
    void'($fscanf(file, "%d %d %d %d %d %d", pilot_total, bundle_total, expected_singular[0], expected_singular[1], thresholds[0], thresholds[1]));
    $fclose(file);

    ctx_table = '0;
    ctx_table[0].threshold = 16'(thresholds[0]);
    ctx_table[1].threshold = 16'(thresholds[1]);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // frame 0: two data symbols wait in the queue for the inverse
    load_symbol(0, 1'b0);
    load_symbol(1, 1'b1);
    push(KIND_DATA, 1'b0, 0, 3'd0, 1'b0);
    push(KIND_DATA, 1'b0, 1, 3'd0, 1'b1);
    push(KIND_END, 1'b0, 0, CODE_OK, 1'b0);
    fork
      estimate(0, 1'b0);
      begin
        wait (head == 1);
        load_symbol(2, 1'b0);
        push(KIND_DATA, 1'b1, 0, 3'd0, 1'b0);
        push(KIND_END, 1'b1, 0, CODE_OK, 1'b0);
        push(KIND_END, 1'b0, 0, CODE_BAD_DESCRIPTOR, 1'b0);
      end
    join
    estimate(1, 1'b1);

    wait (bundle_seen == bundle_total);
    repeat (20) @(posedge clk);
    check(pilot_seen == pilot_total, $sformatf("%0d pilots, expected %0d", pilot_seen, pilot_total));
    check(head == queue_length, "queue not drained");
    check(combine_grant, "grant low at the end");
    $display("array LANES %0d: %0d passed, %0d failed", LANES, checks - failures, failures);
    if (failures != 0)
      $error("array bench failed");
    $finish;
  end

  initial begin
    #(TIMEOUT * 10);
    $display("array LANES %0d: time-out with %0d of %0d bundles", LANES, bundle_seen, bundle_total);
    $error("array bench timed out");
    $finish;
  end

endmodule
