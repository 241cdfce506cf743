// Bank role table

module bank_manager (
  input clk,
  input rst_n,
  input scan_en,
  output reg fill_bank_ready,
  output reg [2:0] fill_bank,
  input fill_done,
  input [3:0] fill_channel,
  input [7:0] fill_sequence,
  input [21:0] fill_photons,
  input fill_saturated,
  input [1:0] fill_template,
  output queue_valid,
  input pass_start,
  output reg [2:0] pass_bank,
  output [1:0] pass_template,
  output [3:0] pass_channel,
  output [7:0] pass_sequence,
  output [21:0] pass_photons,
  output pass_saturated,
  input sub_start,
  input sub_done,
  output reg [2:0] sub_bank
);

  localparam BANKS = 6;

  localparam FREE = 3'd0;
  localparam FILLING = 3'd1;
  localparam QUEUED = 3'd2;
  localparam FIRST_PASS = 3'd3;
  localparam SUBTRACTION = 3'd4;

  reg [2:0] role [0:BANKS-1];
  reg [3:0] channel [0:BANKS-1];
  reg [7:0] sequence_number [0:BANKS-1];
  reg [21:0] photons [0:BANKS-1];
  reg saturated [0:BANKS-1];
  reg [1:0] template_index [0:BANKS-1];

  reg [2:0] queue [0:BANKS-1];
  reg [2:0] queue_count;

  assign queue_valid = queue_count != 3'd0;

  // look up the bank in the first pass
  reg [1:0] pass_template_value;
  reg [3:0] pass_channel_value;
  reg [7:0] pass_sequence_value;
  reg [21:0] pass_photons_value;
  reg pass_saturated_value;
  integer lookup_index;

  always @(*) begin
    pass_template_value = 2'd0;
    pass_channel_value = 4'd0;
    pass_sequence_value = 8'd0;
    pass_photons_value = 22'd0;
    pass_saturated_value = 1'b0;
    for (lookup_index = 0; lookup_index < BANKS; lookup_index = lookup_index + 1)
      if (pass_bank == lookup_index[2:0]) begin
        pass_template_value = template_index[lookup_index];
        pass_channel_value = channel[lookup_index];
        pass_sequence_value = sequence_number[lookup_index];
        pass_photons_value = photons[lookup_index];
        pass_saturated_value = saturated[lookup_index];
      end
  end

  assign pass_template = pass_template_value;
  assign pass_channel = pass_channel_value;
  assign pass_sequence = pass_sequence_value;
  assign pass_photons = pass_photons_value;
  assign pass_saturated = pass_saturated_value;

  // find the lowest free bank
  reg free_found;
  reg [2:0] free_bank;
  integer scan_index;

  always @(*) begin
    free_found = 1'b0;
    free_bank = 3'd0;
    for (scan_index = BANKS - 1; scan_index >= 0; scan_index = scan_index - 1)
      if (role[scan_index] == FREE) begin
        free_found = 1'b1;
        free_bank = scan_index[2:0];
      end
  end

  wire unit_clk;

  // clock the table only on events
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | fill_done | pass_start | sub_start | sub_done | (~fill_bank_ready & free_found)),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // step bank roles
  integer bank_index;

  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
        role[bank_index] <= FREE;
      fill_bank_ready <= 1'b0;
      fill_bank <= 3'd0;
      pass_bank <= 3'd0;
      sub_bank <= 3'd0;
    end else begin
      if (fill_done) begin
        role[fill_bank] <= QUEUED;
        fill_bank_ready <= 1'b0;
      end else if (~fill_bank_ready & free_found) begin
        role[free_bank] <= FILLING;
        fill_bank <= free_bank;
        fill_bank_ready <= 1'b1;
      end

      if (pass_start) begin
        role[queue[0]] <= FIRST_PASS;
        pass_bank <= queue[0];
      end

      if (sub_start) begin
        role[pass_bank] <= SUBTRACTION;
        sub_bank <= pass_bank;
      end

      if (sub_done)
        role[sub_bank] <= FREE;
    end

  // keep the queue in arrival order
  integer entry_index;

  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'b00, fill_done} - {2'b00, pass_start};

  always @(posedge unit_clk) begin
    for (entry_index = 0; entry_index < BANKS; entry_index = entry_index + 1) begin
      if (pass_start) begin
        if (entry_index < BANKS - 1)
          queue[entry_index] <= queue[entry_index + 1];
        if (fill_done && entry_index + 1 == {29'd0, queue_count})
          queue[entry_index] <= fill_bank;
      end else if (fill_done && entry_index == {29'd0, queue_count}) begin
        queue[entry_index] <= fill_bank;
      end
    end

    if (fill_done) begin
      channel[fill_bank] <= fill_channel;
      sequence_number[fill_bank] <= fill_sequence;
      photons[fill_bank] <= fill_photons;
      saturated[fill_bank] <= fill_saturated;
      template_index[fill_bank] <= fill_template;
    end
  end

  // check the queue and the hand-offs
  always @(posedge clk)
    if (rst_n) begin
      assert (!(fill_done && queue_count == BANKS));
      assert (!(pass_start && queue_count == 3'd0));
      assert (!(fill_done && !fill_bank_ready));
    end

endmodule
