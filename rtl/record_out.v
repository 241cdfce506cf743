// Record FIFO and port

module record_out (
  input clk,
  input rst_n,
  input scan_en,
  input fit_push,
  input [63:0] fit_record,
  input echo_push,
  input [63:0] echo_record,
  output full,
  output reg rec_valid,
  output reg [63:0] rec_data,
  input rec_ready
);

  localparam DEPTH = 8;

  // Leave bits 8:0 out of the FIFO, because every record type sets them to 0.
  reg [63:9] storage [0:DEPTH-1];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  // Bit k is set while more than k records are held. rec_ready then only selects between shifts, where a
  // binary count put an adder behind it.
  reg [DEPTH-1:0] occupancy;

  wire push = fit_push | echo_push;
  wire [63:0] push_record = echo_push ? echo_record : fit_record;

  // Load the output register from rec_ready directly. A registered copy would lose or repeat a record when back-pressure starts.
  wire load = rec_ready | ~rec_valid;
  wire pop = load & occupancy[0];

  assign full = occupancy[DEPTH-1];

  wire [DEPTH-1:0] occupancy_up = {occupancy[DEPTH-2:0], 1'b1};
  wire [DEPTH-1:0] occupancy_down = {1'b0, occupancy[DEPTH-1:1]};

  wire unit_clk;

  // clock the unit only with records in hand
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | push | rec_valid | occupancy[0]),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // write and read the FIFO
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= {DEPTH{1'b0}};
      rec_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push && !pop)
        occupancy <= occupancy_up;
      else if (pop && !push)
        occupancy <= occupancy_down;
      if (load)
        rec_valid <= occupancy[0];
    end

  always @(posedge unit_clk) begin
    if (push)
      storage[write_pointer] <= push_record[63:9];
    if (pop)
      rec_data <= {storage[read_pointer], 9'd0};
  end

  // check producers never meet or overfill the FIFO
  always @(posedge clk)
    if (rst_n) begin
      assert (!(fit_push && echo_push));
      assert (!(push && full));
    end

endmodule
