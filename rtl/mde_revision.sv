module mde_revision (
  output logic [7:0] revision
);

  // A metal change moves one bit's connection between the two pins of its own tie cell.
  logic [7:0] high;
  logic [7:0] low;

  sky130_fd_sc_hd__conb_1 u_bit0 (
    .HI (high[0]),
    .LO (low[0])
  );

  sky130_fd_sc_hd__conb_1 u_bit1 (
    .HI (high[1]),
    .LO (low[1])
  );

  sky130_fd_sc_hd__conb_1 u_bit2 (
    .HI (high[2]),
    .LO (low[2])
  );

  sky130_fd_sc_hd__conb_1 u_bit3 (
    .HI (high[3]),
    .LO (low[3])
  );

  sky130_fd_sc_hd__conb_1 u_bit4 (
    .HI (high[4]),
    .LO (low[4])
  );

  sky130_fd_sc_hd__conb_1 u_bit5 (
    .HI (high[5]),
    .LO (low[5])
  );

  sky130_fd_sc_hd__conb_1 u_bit6 (
    .HI (high[6]),
    .LO (low[6])
  );

  sky130_fd_sc_hd__conb_1 u_bit7 (
    .HI (high[7]),
    .LO (low[7])
  );

  // 8'h02
  assign revision = {low[7], low[6], low[5], low[4], low[3], low[2], high[1], low[0]};

endmodule
