// SRAM 512x32 simulation model

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg csb0_reg;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [8:0] addr0_reg;
  reg [31:0] din0_reg;
  reg csb1_reg;
  reg [8:0] addr1_reg;

  integer byte_index;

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
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
        if (wmask0_reg[byte_index])
          memory[addr0_reg][byte_index*8 +: 8] <= din0_reg[byte_index*8 +: 8];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= memory[addr0_reg];
  end

  // read port 1
  // A read of the word that port 0 writes in the same cycle returns the old data, where the macro leaves it undefined.
  always @(negedge clk1)
    if (!csb1_reg)
      dout1 <= memory[addr1_reg];

endmodule
