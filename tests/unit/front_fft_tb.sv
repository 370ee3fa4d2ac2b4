`timescale 1ns/1ps
module front_fft_tb;
  import mde_pkg::*;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_OUTPUTS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // a hang fails instead of running on
  initial begin
    #2_000_000;
    $fatal(1, "FAIL front_fft: watchdog");
  end

  logic        smp_valid;
  logic [15:0] smp_re;
  logic [15:0] smp_im;
  logic        smp_first;
  sym_tag_t    smp_tag;
  logic        smp_drop;
  logic        fft_ready;
  logic        fo_valid;
  logic [15:0] fo_re;
  logic [15:0] fo_im;
  logic [1:0]  fo_chan;
  logic [5:0]  fo_bin;
  logic        fo_first;
  logic        fo_last;
  sym_tag_t    fo_tag;
  logic        data_sink_ready;

  mde_fft dut (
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

  logic [63:0] stimulus [MAX_SAMPLES];
  logic [55:0] expected [MAX_OUTPUTS];
  logic [31:0] counts [2];
  int sample_count;
  int output_count;
  int received = 0;
  int errors = 0;
  int stalls = 0;
  int sink_timer = 0;
  int cycle = 0;

  // sink readiness: long random low periods
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sink_timer == 0) begin
      data_sink_ready <= ($urandom_range(0, 3) != 0);
      sink_timer <= $urandom_range(1, 600);
    end else begin
      sink_timer <= sink_timer - 1;
    end
  end

  // outputs in order against the model, and fft_ready low only at a DATA
  // block's last sample with the sink not ready
  always @(posedge clk)
    if (rst_n) begin
      if (fo_valid) begin
        if (received >= output_count) begin
          errors <= errors + 1;
          $display("FAIL output %0d beyond the expected %0d", received, output_count);
        end else if ({fo_first, fo_last, fo_tag, fo_chan, fo_bin, fo_im, fo_re} !== expected[received]) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("FAIL output %0d: got %h expected %h", received,
                     {fo_first, fo_last, fo_tag, fo_chan, fo_bin, fo_im, fo_re}, expected[received]);
        end
        received <= received + 1;
      end
      if (smp_valid && !fft_ready) begin
        stalls <= stalls + 1;
        if (data_sink_ready) begin
          errors <= errors + 1;
          $display("FAIL fft_ready low with the sink ready at cycle %0d", cycle);
        end
      end
    end

  initial begin
    int gap;
    counts[0] = '0;
    counts[1] = '0;
    $readmemh("counts.hex", counts);
    sample_count = int'(counts[0]);
    output_count = int'(counts[1]);
    if (sample_count == 0 || output_count == 0)
      $fatal(1, "FAIL no vectors");
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    data_sink_ready = 1'b1;
    smp_valid = 1'b0;
    smp_re = '0;
    smp_im = '0;
    smp_first = 1'b0;
    smp_tag = '0;
    smp_drop = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // samples change on the falling edge; fft_ready is sampled there for the next rising edge
    for (int n = 0; n < sample_count; n++) begin
      gap = int'(stimulus[n][63:48]);
      @(negedge clk);
      for (int g = 0; g < gap; g++) begin
        smp_valid = 1'b0;
        @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_re = stimulus[n][15:0];
      smp_im = stimulus[n][31:16];
      smp_tag = stimulus[n][45:32];
      smp_first = stimulus[n][46];
      smp_drop = stimulus[n][47];
      #1;
      while (!fft_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    smp_valid = 1'b0;

    // the pipeline drains on the clock alone
    repeat (40) @(posedge clk);
    if (received != output_count)
      $display("FAIL received %0d outputs, expected %0d", received, output_count);
    $display("front_fft: %0d samples, %0d outputs checked, %0d stall cycles, %0d errors",
             sample_count, received, stalls, errors);
    if (errors != 0 || received != output_count)
      $fatal(1, "FAIL front_fft");
    $display("PASS front_fft");
    $finish;
  end

endmodule
