`timescale 1ns/1ps
module front_reorder_tb;
  import mde_pkg::*;

  localparam int MAX_OUTPUTS = 16384;
  localparam int MAX_BLOCKS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // a hang fails instead of running on
  initial begin
    #2_000_000;
    $fatal(1, "FAIL front_reorder: watchdog");
  end

  logic        fo_valid;
  logic [15:0] fo_re;
  logic [15:0] fo_im;
  logic [1:0]  fo_chan;
  logic [5:0]  fo_bin;
  logic        fo_first;
  logic        fo_last;
  sym_tag_t    fo_tag;
  logic        data_sink_ready;
  logic        rq_valid;
  sym_tag_t    rq_tag;
  logic        rq_half;
  logic        rq_pilots_ready;
  logic        rq_full;
  logic        rq_pop;
  logic        ro_rd_en;
  logic [8:0]  ro_rd_addr;
  logic [31:0] ro_rd_data;

  mde_reorder dut (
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
    .rq_pop          (rq_pop),
    .ro_rd_en        (ro_rd_en),
    .ro_rd_addr      (ro_rd_addr),
    .ro_rd_data      (ro_rd_data)
  );

  logic [63:0] stimulus [MAX_OUTPUTS];
  logic [31:0] entries [MAX_BLOCKS];
  logic [31:0] counts [3];
  logic [31:0] block_word [MAX_BLOCKS][256];
  int output_count;
  int entry_count;
  int block_count;
  int errors = 0;
  int words_checked = 0;
  int popped = 0;
  int sink_waits = 0;

  // no read meets the write of its address in one cycle
  always @(posedge clk)
    if (rst_n && ro_rd_en && dut.write_en && ro_rd_addr == dut.write_address) begin
      errors <= errors + 1;
      $display("FAIL read and write of address %0d in one cycle", ro_rd_addr);
    end

  function automatic logic [5:0] pilot_bin(input int j);
    case (j)
      0: pilot_bin = 6'd43;
      1: pilot_bin = 6'd57;
      2: pilot_bin = 6'd7;
      default: pilot_bin = 6'd21;
    endcase
  endfunction

  // Reads of one half, data two cycles after each request. The array side
  // drives and samples on the falling edge, away from the flops' updates.
  task automatic read_check(input int block, input logic half, input logic [5:0] bin, input logic [1:0] chan);
    @(negedge clk);
    ro_rd_en = 1'b1;
    ro_rd_addr = {half, chan, bin};
    @(negedge clk);
    ro_rd_en = 1'b0;
    @(negedge clk);
    if (ro_rd_data !== block_word[block][{chan, bin}]) begin
      errors++;
      if (errors < 10)
        $display("FAIL block %0d half %0d channel %0d bin %0d: %h expected %h", block, half, chan, bin,
                 ro_rd_data, block_word[block][{chan, bin}]);
    end
    words_checked++;
  endtask

  // array: a slow consumer of the queue
  initial begin
    int block;
    rq_pop = 1'b0;
    ro_rd_en = 1'b0;
    ro_rd_addr = '0;
    wait (rst_n);
    wait (entry_count != 0);
    for (int e = 0; e < entry_count; e++) begin
      repeat ($urandom_range(0, 700)) @(negedge clk);
      while (!rq_valid)
        @(negedge clk);
      block = int'(entries[e][29:14]);
      if (rq_tag !== entries[e][13:0]) begin
        errors++;
        $display("FAIL entry %0d: tag %h expected %h", e, rq_tag, entries[e][13:0]);
      end
      if (rq_tag.kind == KIND_DATA) begin
        while (!rq_pilots_ready)
          @(negedge clk);
        for (int j = 0; j < 4; j++)
          for (int c = 0; c < 4; c++)
            read_check(block, rq_half, pilot_bin(j), 2'(c));
        while (!rq_full)
          @(negedge clk);
        for (int w = 0; w < 256; w++)
          read_check(block, rq_half, 6'(w), 2'(w >> 6));
      end
      @(negedge clk);
      rq_pop = 1'b1;
      @(negedge clk);
      rq_pop = 1'b0;
      popped++;
      @(negedge clk);
    end
  end

  // FFT: asks for a half 15 outputs before a DATA block starts, and holds its samples until then
  initial begin
    int gap;
    int block;
    int next_data;
    for (int k = 0; k < 3; k++)
      counts[k] = '0;
    $readmemh("counts.hex", counts);
    output_count = int'(counts[0]);
    block_count = int'(counts[2]);
    if (output_count == 0)
      $fatal(1, "FAIL no vectors");
    $readmemh("stimulus.hex", stimulus);
    $readmemh("entries.hex", entries);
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
    entry_count = int'(counts[1]);
    @(posedge clk);
    @(posedge clk);

    block = -1;
    for (int n = 0; n < output_count; n++) begin
      next_data = (n + 15 < output_count && stimulus[n + 15][55] && stimulus[n + 15][52:51] == KIND_DATA);
      if (next_data && !data_sink_ready) begin
        fo_valid <= 1'b0;
        while (!data_sink_ready)
          @(posedge clk);
        sink_waits++;
      end
      gap = int'(stimulus[n][63:56]);
      if (gap != 0) begin
        fo_valid <= 1'b0;
        repeat (gap) @(posedge clk);
      end
      if (stimulus[n][55])
        block++;
      block_word[block][{stimulus[n][39:38], stimulus[n][37:32]}] = stimulus[n][31:0];
      fo_valid <= 1'b1;
      fo_re <= stimulus[n][15:0];
      fo_im <= stimulus[n][31:16];
      fo_bin <= stimulus[n][37:32];
      fo_chan <= stimulus[n][39:38];
      fo_tag <= stimulus[n][53:40];
      fo_last <= stimulus[n][54];
      fo_first <= stimulus[n][55];
      @(posedge clk);
    end
    fo_valid <= 1'b0;

    while (popped != entry_count)
      @(posedge clk);
    repeat (10) @(posedge clk);
    if (rq_valid) begin
      errors++;
      $display("FAIL queue not empty at the end");
    end
    $display("front_reorder: %0d outputs, %0d entries, %0d words read back, %0d sink waits, %0d errors",
             output_count, popped, words_checked, sink_waits, errors);
    if (errors != 0 || sink_waits == 0)
      $fatal(1, "FAIL front_reorder");
    $display("PASS front_reorder");
    $finish;
  end

endmodule
