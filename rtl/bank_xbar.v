// Bank port crossbar

module bank_xbar (
  input clk,
  input rst_n,
  input scan_en,
  input fill_write,
  input [2:0] fill_bank,
  input [8:0] fill_address,
  input [23:0] fill_data,
  input sub_write,
  input [2:0] sub_bank,
  input [8:0] sub_write_address,
  input [23:0] sub_write_data,
  input pass_issue,
  input [2:0] pass_bank,
  input [9:0] pass_index,
  input pass_first,
  input pass_last,
  input [1:0] pass_template,
  input sub_read,
  input sub_window,
  input [9:0] sub_index,
  input sub_first,
  input sub_last,
  input [1:0] window_template,
  input [9:0] window_lo,
  input [9:0] window_hi,
  output [5:0] bank_write_enable,
  output [6*9-1:0] bank_write_address,
  output [6*24-1:0] bank_write_data,
  output [5:0] bank_read_enable,
  output [6*9-1:0] bank_read_address,
  input [6*24-1:0] bank_read_data,
  output reg det_valid,
  output reg det_ctx,
  output reg det_first,
  output reg det_last,
  output reg [9:0] det_index,
  output reg [23:0] det_bins,
  output reg [1:0] det_template,
  output reg [9:0] det_lo,
  output reg [9:0] det_hi,
  output [23:0] sub_data
);

  localparam BANKS = 6;

  // steer port 0 and port 1 of each bank
  wire pass_read = pass_issue & ~pass_index[9];

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_port
      wire fill_here = fill_write & (fill_bank == bank);
      wire sub_write_here = sub_write & (sub_bank == bank);
      wire pass_here = pass_read & (pass_bank == bank);
      wire sub_read_here = sub_read & (sub_bank == bank);

      assign bank_write_enable[bank] = fill_here | sub_write_here;
      assign bank_write_address[bank*9 +: 9] = sub_write_here ? sub_write_address : fill_address;
      assign bank_write_data[bank*24 +: 24] = sub_write_here ? sub_write_data : fill_data;
      assign bank_read_enable[bank] = pass_here | sub_read_here;
      assign bank_read_address[bank*9 +: 9] = sub_read_here ? sub_index[8:0] : pass_index[8:0];

      // check that no port has two requesters
      always @(posedge clk)
        if (rst_n) begin
          assert (!(fill_here && sub_write_here));
          assert (!(pass_here && sub_read_here));
        end
    end
  endgenerate

  reg [BANKS-1:0] read_latched;
  reg slot_valid_1;
  reg slot_valid_2;

  // clock the unit only while reads or slots are in flight
  wire unit_clk;

  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | (|bank_read_enable) | (|read_latched) | pass_issue | sub_window | slot_valid_1 | slot_valid_2 | det_valid),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // capture each bank's read data at its pins
  reg [23:0] capture [0:BANKS-1];
  integer capture_index;

  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      read_latched <= {BANKS{1'b0}};
    else
      read_latched <= bank_read_enable;

  always @(posedge unit_clk)
    for (capture_index = 0; capture_index < BANKS; capture_index = capture_index + 1)
      if (read_latched[capture_index])
        capture[capture_index] <= bank_read_data[capture_index*24 +: 24];

  // follow each detection slot to its data
  reg slot_ctx_1;
  reg slot_ctx_2;
  reg slot_first_1;
  reg slot_first_2;
  reg slot_last_1;
  reg slot_last_2;
  reg [9:0] slot_index_1;
  reg [9:0] slot_index_2;

  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid_1 <= 1'b0;
      slot_valid_2 <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      slot_valid_1 <= pass_issue | sub_window;
      slot_valid_2 <= slot_valid_1;
      det_valid <= slot_valid_2;
    end

  always @(posedge unit_clk) begin
    slot_ctx_1 <= sub_window;
    slot_first_1 <= sub_window ? sub_first : pass_first;
    slot_last_1 <= sub_window ? sub_last : pass_last;
    slot_index_1 <= sub_window ? sub_index : pass_index;
    slot_ctx_2 <= slot_ctx_1;
    slot_first_2 <= slot_first_1;
    slot_last_2 <= slot_last_1;
    slot_index_2 <= slot_index_1;
  end

  // select a capture register by bank
  wire [2:0] slot_bank = slot_ctx_2 ? sub_bank : pass_bank;
  reg [23:0] slot_data;
  reg [23:0] sub_capture;
  integer select_index;

  always @(*) begin
    slot_data = 24'd0;
    sub_capture = 24'd0;
    for (select_index = 0; select_index < BANKS; select_index = select_index + 1) begin
      if (slot_bank == select_index[2:0])
        slot_data = capture[select_index];
      if (sub_bank == select_index[2:0])
        sub_capture = capture[select_index];
    end
  end

  // load the detection input register

  always @(posedge unit_clk)
    if (slot_valid_2) begin
      det_ctx <= slot_ctx_2;
      det_first <= slot_first_2;
      det_last <= slot_last_2;
      det_index <= slot_index_2;
      det_bins <= slot_index_2[9] ? 24'd0 : slot_data;
      det_template <= slot_ctx_2 ? window_template : pass_template;
      det_lo <= slot_ctx_2 ? window_lo : 10'd0;
      det_hi <= slot_ctx_2 ? window_hi : 10'd1023;
    end

  assign sub_data = sub_capture;

  // check the window has the slot to itself
  always @(posedge clk)
    if (rst_n)
      assert (!(pass_issue && sub_window));

endmodule
