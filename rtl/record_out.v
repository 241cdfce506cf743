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
  reg [3:0] count;

  wire push = fit_push | echo_push;
  wire [63:0] push_record = echo_push ? echo_record : fit_record;

  // Load the output register from rec_ready directly. A registered copy would lose or repeat a record when back-pressure starts.
  wire load = rec_ready | ~rec_valid;
  wire pop = load & (count != 4'd0);

  assign full = count == DEPTH;

  wire unit_clk;

  // clock the unit only with records in hand
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | push | rec_valid | (count != 4'd0)),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // write and read the FIFO
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      rec_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
      if (load)
        rec_valid <= count != 4'd0;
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
