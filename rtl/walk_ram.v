// Walk table memory

module walk_ram (
  input clk,
  input scan_en,
  input write_enable,
  input [9:0] write_address,
  input [7:0] write_data,
  input read_enable,
  input [9:0] read_address,
  output [7:0] read_data
);

  wire write_clk;
  wire read_clk;
  wire [7:0] unused_dout0;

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

  // keep chip selects off during scan shift
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_walk (
    .clk0(write_clk),
    .csb0(~write_enable | scan_en),
    .web0(1'b0),
    .wmask0(1'b1),
    .addr0(write_address),
    .din0(write_data),
    .dout0(unused_dout0),
    .clk1(read_clk),
    .csb1(~read_enable | scan_en),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
