// Detection datapath

module detect_pipe #(
  parameter TAPS  = 8,
  parameter GUARD = 3
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input  [4*TAPS*8-1:0]    coefficients,
  input                    template_write,
  input  [3:0]             cfar_rank,
  input  [7:0]             cfar_scale,
  input  [23:0]            min_level,
  input                    in_valid,
  input                    in_ctx,
  input                    in_first,
  input                    in_last,
  input  [9:0]             in_index,
  input  [23:0]            in_bins,
  input  [1:0]             in_template,
  input  [9:0]             in_lo,
  input  [9:0]             in_hi,
  output                   stream_done,
  output [2:0]             stream_count,
  output                   stream_overflow,
  output [4*10-1:0]        stream_cells,
  output [4*72-1:0]        stream_outputs,
  output                   win_cand,
  output [9:0]             win_cell,
  output [71:0]            win_outputs,
  output                   win_done,
  output                   busy
);

  // The word n decides cells 2n-OFFSET and 2n-OFFSET+1.
  localparam integer OFFSET_CELLS = (TAPS - 1 - TAPS / 2) + GUARD + 8;
  localparam [11:0] OFFSET = OFFSET_CELLS[11:0];
  localparam TAG_WIDTH = 14;

  // Filter outputs need 23 bits up to 8 taps (8 x 4095 x 255) and 24 above.
  localparam WIDTH = TAPS <= 8 ? 23 : 24;

  wire                     gated_clk;
  wire                     filter_active;
  wire                     cfar_active;
  wire                     select_active;

  // Gate the clock while no word is in flight
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge,
  // and at a template write, which the filter must see although the datapath is then idle.

  reg                      busy_flag;

  wire                     enable = !rst_n || in_valid || busy_flag || filter_active || cfar_active || select_active || stream_done || win_cand || win_done || template_write;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      busy_flag <= 1'b0;
    else
      busy_flag <= in_valid || filter_active || cfar_active || select_active;

  // Mark the cells of the word that lie in the window's tested range. The stream
  // needs no range, because outside 0..1023 the output is 0 and never passes.

  wire [11:0]              twice_index = {1'b0, in_index, 1'b0};
  wire [11:0]              lowest = {2'b00, in_lo} + OFFSET;
  wire [11:0]              highest = {2'b00, in_hi} + OFFSET;
  wire                     lower_tested = !in_ctx || (twice_index >= lowest && twice_index <= highest);
  wire                     upper_tested = !in_ctx || (twice_index + 12'd1 >= lowest && twice_index + 12'd1 <= highest);

  // Filter the bins

  wire [TAG_WIDTH-1:0]     filter_tag;
  wire                     filter_valid;
  wire [WIDTH-1:0]         filter_lower;
  wire [WIDTH-1:0]         filter_upper;

  matched_filter #(
    .TAPS(TAPS),
    .WIDTH(WIDTH),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_filter (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .coefficients(coefficients),
    .template_write(template_write),
    .in_valid(in_valid),
    .in_ctx(in_ctx),
    .in_first(in_first),
    .in_index(in_index),
    .in_bins(in_bins),
    .in_template(in_template),
    .in_tag({upper_tested, lower_tested, in_index[8:0], in_last, in_first, in_ctx}),
    .out_valid(filter_valid),
    .out_tag(filter_tag),
    .out_lower(filter_lower),
    .out_upper(filter_upper),
    .active(filter_active)
  );

  // Threshold the outputs

  wire                     decision_valid;
  wire                     decision_ctx;
  wire                     decision_first;
  wire                     decision_last;
  wire                     decision_candidate;
  wire [9:0]               decision_cell;
  wire [3*WIDTH-1:0]       decision_outputs;

  os_cfar #(
    .TAPS(TAPS),
    .GUARD(GUARD),
    .WIDTH(WIDTH)
  ) u_cfar (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfar_rank(cfar_rank),
    .cfar_scale(cfar_scale),
    .min_level(min_level),
    .in_valid(filter_valid),
    .in_ctx(filter_tag[0]),
    .in_first(filter_tag[1]),
    .in_last(filter_tag[2]),
    .in_index(filter_tag[11:3]),
    .in_tested(filter_tag[13:12]),
    .in_lower(filter_lower),
    .in_upper(filter_upper),
    .out_valid(decision_valid),
    .out_ctx(decision_ctx),
    .out_first(decision_first),
    .out_last(decision_last),
    .out_candidate(decision_candidate),
    .out_cell(decision_cell),
    .out_outputs(decision_outputs),
    .active(cfar_active)
  );

  // Select the peaks

  wire [12*WIDTH-1:0]      list_outputs;
  wire [3*WIDTH-1:0]       candidate_outputs;

  peak_select #(
    .WIDTH(WIDTH)
  ) u_select (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(decision_valid),
    .in_ctx(decision_ctx),
    .in_first(decision_first),
    .in_last(decision_last),
    .in_candidate(decision_candidate),
    .in_cell(decision_cell),
    .in_outputs(decision_outputs),
    .stream_done(stream_done),
    .stream_count(stream_count),
    .stream_overflow(stream_overflow),
    .stream_cells(stream_cells),
    .stream_outputs(list_outputs),
    .win_cand(win_cand),
    .win_cell(win_cell),
    .win_outputs(candidate_outputs),
    .win_done(win_done),
    .active(select_active)
  );

  // Widen the outputs to 24 bits

  genvar value;

  generate
    for (value = 0; value < 12; value = value + 1) begin : list_value
      wire [WIDTH+23:0] wide = {24'd0, list_outputs[value*WIDTH +: WIDTH]};

      assign stream_outputs[value*24 +: 24] = wide[23:0];
    end

    for (value = 0; value < 3; value = value + 1) begin : candidate_value
      wire [WIDTH+23:0] wide = {24'd0, candidate_outputs[value*WIDTH +: WIDTH]};

      assign win_outputs[value*24 +: 24] = wide[23:0];
    end
  endgenerate

  assign busy = busy_flag;

endmodule
