module mde_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear: assertion is synchronized as well as release, so the domain's reset
  // and every register behind it change only at timed edges of the domain's own clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan controls the reset directly
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
