// Peak selection

module peak_select #(
  parameter WIDTH = 23
) (
  input                 clk,
  input                 rst_n,
  input                 in_valid,
  input                 in_ctx,
  input                 in_first,
  input                 in_last,
  input                 in_candidate,
  input  [9:0]          in_cell,
  input  [3*WIDTH-1:0]  in_outputs,
  output                stream_done,
  output [2:0]          stream_count,
  output                stream_overflow,
  output [4*10-1:0]     stream_cells,
  output [12*WIDTH-1:0] stream_outputs,
  output                win_cand,
  output [9:0]          win_cell,
  output [3*WIDTH-1:0]  win_outputs,
  output                win_done,
  output                active
);

  integer               e;
  integer               entry;

  wire                  stream_word = in_valid && !in_ctx;
  wire                  window_word = in_valid && in_ctx;

  // Start the list afresh with the first word of a pass

  reg  [2:0]            list_count;
  reg                   list_overflow;
  reg  [4*10-1:0]       list_cells;
  reg  [12*WIDTH-1:0]   list_outputs;

  wire [2:0]            base_count = in_first ? 3'd0 : list_count;
  wire                  base_overflow = in_first ? 1'b0 : list_overflow;

  // Find where the candidate goes

  reg  [3:0]            stays;

  always @*
    for (e = 0; e < 4; e = e + 1)
      stays[e] = e < base_count && list_outputs[(e*3+1)*WIDTH +: WIDTH] >= in_outputs[WIDTH +: WIDTH];

  wire [3:0]            ahead = {stays[2:0], 1'b1};
  wire [4*10-1:0]       moved_cells = {list_cells[3*10-1:0], 10'd0};
  wire [12*WIDTH-1:0]   moved_outputs = {list_outputs[9*WIDTH-1:0], {3*WIDTH{1'b0}}};

  // Insert behind the entries that are at least as large

  reg  [2:0]            next_count;
  reg                   next_overflow;
  reg  [4*10-1:0]       next_cells;
  reg  [12*WIDTH-1:0]   next_outputs;

  always @* begin
    next_count = base_count;
    next_overflow = base_overflow;
    next_cells = list_cells;
    next_outputs = list_outputs;

    if (in_candidate) begin
      if (base_count == 3'd4)
        next_overflow = 1'b1;
      else
        next_count = base_count + 3'd1;

      for (entry = 0; entry < 4; entry = entry + 1) begin
        if (!stays[entry] && ahead[entry]) begin
          next_cells[entry*10 +: 10] = in_cell;
          next_outputs[entry*3*WIDTH +: 3*WIDTH] = in_outputs;
        end else if (!stays[entry]) begin
          next_cells[entry*10 +: 10] = moved_cells[entry*10 +: 10];
          next_outputs[entry*3*WIDTH +: 3*WIDTH] = moved_outputs[entry*3*WIDTH +: 3*WIDTH];
        end
      end
    end
  end

  // Update the stream list

  reg                   done;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      list_count <= 3'd0;
      list_overflow <= 1'b0;
      list_cells <= {4*10{1'b0}};
      list_outputs <= {12*WIDTH{1'b0}};
      done <= 1'b0;
    end else begin
      if (stream_word) begin
        list_count <= next_count;
        list_overflow <= next_overflow;
        list_cells <= next_cells;
        list_outputs <= next_outputs;
      end
      done <= stream_word && in_last;
    end

  // Pass window candidates on

  reg                   candidate;
  reg  [9:0]            candidate_cell;
  reg  [3*WIDTH-1:0]    candidate_outputs;
  reg                   window_ending;
  reg                   window_done;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      candidate <= 1'b0;
      candidate_cell <= 10'd0;
      candidate_outputs <= {3*WIDTH{1'b0}};
      window_ending <= 1'b0;
      window_done <= 1'b0;
    end else begin
      candidate <= window_word && in_candidate;
      if (window_word && in_candidate) begin
        candidate_cell <= in_cell;
        candidate_outputs <= in_outputs;
      end
      window_ending <= window_word && in_last;
      window_done <= window_ending;
    end

  // Drive outputs

  assign stream_done = done;
  assign stream_count = list_count;
  assign stream_overflow = list_overflow;
  assign stream_cells = list_cells;
  assign stream_outputs = list_outputs;
  assign win_cand = candidate;
  assign win_cell = candidate_cell;
  assign win_outputs = candidate_outputs;
  assign win_done = window_done;
  assign active = window_ending;

endmodule
