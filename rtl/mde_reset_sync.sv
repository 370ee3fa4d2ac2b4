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

  // Scan controls the reset directly. The bypass is the kit's multiplexer cell, because synthesis
  // otherwise merges it with the logic behind it and lets the raw reset reach that logic in
  // functional mode through a redundant term.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
