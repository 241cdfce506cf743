// SRAM 1024x8 simulation model

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input clk0,
  input csb0,
  input web0,
  input [0:0] wmask0,
  input [9:0] addr0,
  input [7:0] din0,
  output reg [7:0] dout0,
  input clk1,
  input csb1,
  input [9:0] addr1,
  output reg [7:0] dout1
);

  reg [7:0] memory [0:1023];

  reg csb0_reg;
  reg web0_reg;
  reg [0:0] wmask0_reg;
  reg [9:0] addr0_reg;
  reg [7:0] din0_reg;
  reg csb1_reg;
  reg [9:0] addr1_reg;

  // register port 0 inputs
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // register port 1 inputs
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // write or read port 0
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg && wmask0_reg[0])
      memory[addr0_reg] <= din0_reg;
    if (!csb0_reg && web0_reg)
      dout0 <= memory[addr0_reg];
  end

  // read port 1
  // A read of the word that port 0 writes in the same cycle returns the old data, where the macro leaves it undefined.
  always @(negedge clk1)
    if (!csb1_reg)
      dout1 <= memory[addr1_reg];

endmodule
