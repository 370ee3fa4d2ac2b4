module mde_fft_delay #(
  parameter int WORDS = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic        gated_clk;
  logic [31:0] line [WORDS];

  mde_clock_gate u_gate (
    .clk     (clk),
    .en      (shift),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    line[0] <= din;
    for (int i = 1; i < WORDS; i++)
      line[i] <= line[i - 1];
  end

  assign dout = line[WORDS - 1];

endmodule
