`timescale 1ns/1ps
module array_lane_tb;
  import mde_array_pkg::*;

  localparam int MAX_OPS = 65536;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                op_valid = 1'b0;
  lane_op_t            op;
  logic                out_valid;
  logic [31:0]         out_word;
  logic [TAG_BITS-1:0] out_tag;

  logic [130:0] ops [MAX_OPS];
  logic [43:0]  expected [MAX_OPS];
  int op_count;
  int result_count;
  int seen = 0;
  int failures = 0;
  int seed = 1;

  always #5 clk = ~clk;

  mde_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .op_valid  (op_valid),
    .op        (op),
    .out_valid (out_valid),
    .out_word  (out_word),
    .out_tag   (out_tag)
  );

  // checker
  always @(posedge clk)
    if (rst_n && out_valid) begin
      if (seen >= result_count || {out_word, out_tag} !== expected[seen]) begin
        failures++;
        if (failures <= 10)
          $display("lane result %0d: got %h tag %h, expected %h", seen, out_word, out_tag, expected[seen]);
      end
      seen++;
    end

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("ops=%d", op_count) || !$value$plusargs("results=%d", result_count))
      $fatal(1, "no +ops=N +results=N");
    void'($value$plusargs("seed=%d", seed));
    $readmemh({directory, "/lane_ops.hex"}, ops);
    $readmemh({directory, "/lane_expected.hex"}, expected);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // issue with random gaps
    for (int k = 0; k < op_count; k++) begin
      op_valid <= 1'b1;
      op <= lane_op_t'(ops[k]);
      @(posedge clk);
      op_valid <= 1'b0;
      op <= 'x;
      if ($urandom(seed + k) % 4 == 0)
        repeat ($urandom(seed + 3 * k) % 3 + 1) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (seen != result_count) begin
      $display("lane: %0d results, expected %0d", seen, result_count);
      failures++;
    end
    $display("array_lane: %0d passed, %0d failed", seen - failures, failures);
    if (failures != 0)
      $error("array_lane failed");
    $finish;
  end

endmodule
