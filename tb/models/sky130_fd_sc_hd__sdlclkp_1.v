// Scan clock gate simulation model

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input SCE,
  input GATE,
  input CLK
);

  reg enable_latch;

  // hold enable while the clock is high
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
