// Histogram bank memory

module bank_ram (
  input clk,
  input scan_en,
  input write_enable,
  input [8:0] write_address,
  input [23:0] write_data,
  input read_enable,
  input [8:0] read_address,
  output [31:0] read_data
);

  wire write_clk;
  wire read_clk;
  wire [31:0] unused_dout0;

  // gate each port clock
  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // Port 0 only writes and port 1 only reads. Both chip selects stay off during scan shift.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank (
    .clk0(write_clk),
    .csb0(~write_enable | scan_en),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(write_address),
    .din0({8'h00, write_data}),
    .dout0(unused_dout0),
    .clk1(read_clk),
    .csb1(~read_enable | scan_en),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
