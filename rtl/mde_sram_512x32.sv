module mde_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] dout0_unused;
  logic [31:0] dout1;

  // Each port's clock runs only in the cycles that write or read it; the macro charges energy on
  // every clock edge whether it is selected or not. scan_en holds both open in shift.
  logic write_clk;
  logic read_clk;

  mde_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wr_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  mde_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rd_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (dout0_unused),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (dout1)
  );

  // read data leaves after the falling edge: capture it with no logic in front
  always_ff @(posedge clk)
    rd_data <= dout1;

endmodule
