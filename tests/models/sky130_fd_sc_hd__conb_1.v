// simulation model of the kit's tie cell, for the project's own RTL simulations
module sky130_fd_sc_hd__conb_1 (
  output HI,
  output LO
);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule
