// Tie cell wrapper

module tie_cell #(
  parameter VALUE = 0
) (
  output value
);

  wire high;
  wire low;

  sky130_fd_sc_hd__conb_1 u_cell (
    .HI(high),
    .LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
