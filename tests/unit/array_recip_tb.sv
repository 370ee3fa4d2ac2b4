`timescale 1ns/1ps
module array_recip_tb;
  import mde_array_pkg::*;

  localparam int MAX_COUNT = 65536;

  logic     clk = 1'b0;
  logic     rst_n = 1'b0;
  logic     in_valid = 1'b0;
  operand_t pivot;
  logic     out_valid;
  operand_t result;

  logic [37:0] pivots [MAX_COUNT];
  logic [37:0] expected [MAX_COUNT];
  int count;
  int seen = 0;
  int failures = 0;

  always #5 clk = ~clk;

  mde_array_recip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .pivot     (pivot),
    .out_valid (out_valid),
    .result    (result)
  );

  always @(posedge clk)
    if (rst_n && out_valid) begin
      if (seen >= count || result !== operand_t'(expected[seen])) begin
        failures++;
        if (failures <= 10)
          $display("reciprocal %0d of %h: got %h, expected %h", seen, pivots[seen], result, expected[seen]);
      end
      seen++;
    end

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("count=%d", count))
      $fatal(1, "no +vectors=DIR +count=N");
    $readmemh({directory, "/recip_in.hex"}, pivots);
    $readmemh({directory, "/recip_expected.hex"}, expected);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int k = 0; k < count; k++) begin
      in_valid <= 1'b1;
      pivot <= operand_t'(pivots[k]);
      @(posedge clk);
      in_valid <= 1'b0;
      pivot <= 'x;
      // one pivot per slot: at least seven cycles apart
      repeat (6 + k % 3) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (seen != count) begin
      $display("reciprocal: %0d results, expected %0d", seen, count);
      failures++;
    end
    $display("array_recip: %0d passed, %0d failed", seen - failures, failures);
    if (failures != 0)
      $error("array_recip failed");
    $finish;
  end

endmodule
