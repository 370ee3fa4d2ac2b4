`timescale 1ns/1ps
module front_chest_tb;
  import mde_pkg::*;

  localparam int MAX_OUTPUTS = 16384;
  localparam int MAX_CHECKS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // a hang fails instead of running on
  initial begin
    #2_000_000;
    $fatal(1, "FAIL front_chest: watchdog");
  end

  logic             fo_valid;
  logic [15:0]      fo_re;
  logic [15:0]      fo_im;
  logic [1:0]       fo_chan;
  logic [5:0]       fo_bin;
  logic             fo_first;
  logic             fo_last;
  sym_tag_t         fo_tag;
  logic [3:0]       ch_wr_en;
  logic [8:0]       ch_wr_addr;
  logic [3:0][31:0] ch_wr_data;
  logic             ch_rd_en;
  logic [8:0]       ch_rd_addr;
  logic [3:0][31:0] bank_rd_data;
  logic             combine_grant;
  logic             h_ready;
  logic             h_ctx;

  mde_chest dut (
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
    .bank_rd_data  (bank_rd_data),
    .combine_grant (combine_grant),
    .h_ready       (h_ready),
    .h_ctx         (h_ctx)
  );

  // the four banks as the array connects them while it is idle
  mde_sram_512x32 u_bank0 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[0]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[0]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[0]));
  mde_sram_512x32 u_bank1 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[1]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[1]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[1]));
  mde_sram_512x32 u_bank2 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[2]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[2]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[2]));
  mde_sram_512x32 u_bank3 (.clk(clk), .scan_en(1'b0), .wr_en(ch_wr_en[3]), .wr_addr(ch_wr_addr), .wr_data(ch_wr_data[3]),
                           .rd_en(ch_rd_en), .rd_addr(ch_rd_addr), .rd_data(bank_rd_data[3]));

  function automatic logic [31:0] bank_word(input logic [1:0] bank, input logic [8:0] address);
    case (bank)
      2'd0: bank_word = u_bank0.u_macro.mem[address];
      2'd1: bank_word = u_bank1.u_macro.mem[address];
      2'd2: bank_word = u_bank2.u_macro.mem[address];
      default: bank_word = u_bank3.u_macro.mem[address];
    endcase
  endfunction

  logic [63:0] stimulus [MAX_OUTPUTS];
  logic [51:0] checks [MAX_CHECKS];
  logic [31:0] grants [16];
  logic [42:0] training [MAX_CHECKS];
  logic [31:0] counts [4];
  int output_count;
  int check_count;
  int frame_count;
  int training_count;

  int sent_complete = 0;
  int h_count = 0;
  int h_errors = 0;
  int read_errors = 0;
  int check_errors = 0;
  int checked = 0;
  logic read_allowed = 1'b0;

  // chest reads the banks only between the grant and h_ready
  always @(posedge clk)
    if (rst_n) begin
      if (h_ready)
        h_count <= h_count + 1;
      if (ch_rd_en && !read_allowed) begin
        read_errors <= read_errors + 1;
        $display("FAIL bank read without the grant");
      end
      if (ch_rd_en && ch_wr_en != 4'h0 && ch_rd_addr == ch_wr_addr) begin
        read_errors <= read_errors + 1;
        $display("FAIL read and write of address %0d in one cycle", ch_rd_addr);
      end
    end

  // grants in frame order; the array drops its grant with h_ready
  initial begin
    combine_grant = 1'b0;
    wait (rst_n);
    for (int k = 0; k < 16; k++) begin
      wait (frame_count != 0);
      if (k >= frame_count)
        break;
      while (sent_complete <= k)
        @(posedge clk);
      repeat (int'(grants[k])) @(posedge clk);
      combine_grant <= 1'b1;
      read_allowed <= 1'b1;
      @(posedge clk);
      while (!h_ready)
        @(posedge clk);
      combine_grant <= 1'b0;
      read_allowed <= 1'b0;

      // H of this frame against the model
      for (int c = 0; c < check_count; c++)
        if (int'(checks[c][51:44]) == k) begin
          if (h_ctx !== checks[c][43]) begin
            h_errors++;
            $display("FAIL frame %0d: h_ctx %0d", k, h_ctx);
            break;
          end
          if (bank_word(checks[c][42:41], checks[c][40:32]) !== checks[c][31:0]) begin
            check_errors++;
            if (check_errors < 10)
              $display("FAIL frame %0d bank %0d address %0d: %h expected %h", k, checks[c][42:41], checks[c][40:32],
                       bank_word(checks[c][42:41], checks[c][40:32]), checks[c][31:0]);
          end
          checked++;
        end
    end
  end

  initial begin
    int gap;
    for (int k = 0; k < 4; k++)
      counts[k] = '0;
    $readmemh("counts.hex", counts);
    output_count = int'(counts[0]);
    check_count = int'(counts[1]);
    training_count = int'(counts[3]);
    if (output_count == 0 || check_count == 0)
      $fatal(1, "FAIL no vectors");
    $readmemh("stimulus.hex", stimulus);
    $readmemh("checks.hex", checks);
    $readmemh("grants.hex", grants);
    $readmemh("training.hex", training);
    fo_valid = 1'b0;
    fo_re = '0;
    fo_im = '0;
    fo_chan = '0;
    fo_bin = '0;
    fo_first = 1'b0;
    fo_last = 1'b0;
    fo_tag = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    frame_count = int'(counts[2]);
    @(posedge clk);

    for (int n = 0; n < output_count; n++) begin
      // a frame's training starts only after the previous inverse, as the ingest ensures
      if (stimulus[n][62])
        while (h_count != sent_complete)
          @(posedge clk);
      gap = int'(stimulus[n][61:56]);
      if (gap != 0) begin
        fo_valid <= 1'b0;
        repeat (gap) @(posedge clk);
      end
      fo_valid <= 1'b1;
      fo_re <= stimulus[n][15:0];
      fo_im <= stimulus[n][31:16];
      fo_bin <= stimulus[n][37:32];
      fo_chan <= stimulus[n][39:38];
      fo_tag <= stimulus[n][53:40];
      fo_last <= stimulus[n][54];
      fo_first <= stimulus[n][55];
      @(posedge clk);
      if (stimulus[n][54] && stimulus[n][52:51] == KIND_TRAIN && stimulus[n][50:43] == 8'd3)
        sent_complete++;
    end
    fo_valid <= 1'b0;
    while (h_count != sent_complete)
      @(posedge clk);
    repeat (20) @(posedge clk);

    // last training words left in the banks
    for (int k = 0; k < training_count; k++)
      if (bank_word(training[k][42:41], training[k][40:32]) !== training[k][31:0]) begin
        check_errors++;
        if (check_errors < 20)
          $display("FAIL training bank %0d address %0d: %h expected %h", training[k][42:41], training[k][40:32],
                   bank_word(training[k][42:41], training[k][40:32]), training[k][31:0]);
      end

    if (h_count != frame_count)
      $display("FAIL %0d h_ready pulses for %0d frames", h_count, frame_count);
    $display("front_chest: %0d outputs, %0d frames, %0d H words and %0d training words checked, %0d errors",
             output_count, h_count, checked, training_count, check_errors + h_errors + read_errors);
    if (check_errors + h_errors + read_errors != 0 || h_count != frame_count || checked != check_count)
      $fatal(1, "FAIL front_chest");
    $display("PASS front_chest");
    $finish;
  end

endmodule
