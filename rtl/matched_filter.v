// Matched filter

module matched_filter #(
  parameter TAPS      = 8,
  parameter TAG_WIDTH = 15
) (
  input                    clk,
  input                    rst_n,
  input  [4*TAPS*8-1:0]    coefficients,
  input                    in_valid,
  input                    in_ctx,
  input                    in_first,
  input  [9:0]             in_index,
  input  [23:0]            in_bins,
  input  [1:0]             in_template,
  input  [TAG_WIDTH-1:0]   in_tag,
  output                   out_valid,
  output [TAG_WIDTH-1:0]   out_tag,
  output [23:0]            out_lower,
  output [23:0]            out_upper,
  output                   active
);

  // The word n gives the outputs of cells 2n-LAG and 2n-LAG+1.
  localparam integer LAG = TAPS - 1 - TAPS / 2;
  localparam [11:0] FIRST_CELL = LAG[11:0];
  localparam [11:0] LAST_CELL = 12'd1023 + FIRST_CELL;
  localparam HISTORY = TAPS - 1;
  localparam LEVELS = tree_levels(TAPS);
  localparam STAGES = LEVELS + 2;
  localparam LINE = TAG_WIDTH + 2;

  function integer level_count;
    input integer level;
    integer i;
    begin
      level_count = TAPS;
      for (i = 0; i < level; i = i + 1)
        level_count = (level_count + 1) / 2;
    end
  endfunction

  function integer tree_levels;
    input integer width;
    integer count;
    begin
      tree_levels = 0;
      count = width;
      while (count > 1) begin
        count = (count + 1) / 2;
        tree_levels = tree_levels + 1;
      end
    end
  endfunction

  genvar k;
  genvar level;
  genvar j;

  // Select history and coefficients

  reg  [HISTORY*12-1:0]    history_stream;
  reg  [HISTORY*12-1:0]    history_window;

  wire [HISTORY*12-1:0]    history = in_first ? {HISTORY*12{1'b0}} : (in_ctx ? history_window : history_stream);
  wire [(TAPS+1)*12-1:0]   operands = {in_bins, history};
  wire [TAPS*8-1:0]        coefficient_set = coefficients[in_template*TAPS*8 +: TAPS*8];

  always @(posedge clk) begin
    if (in_valid && !in_ctx)
      history_stream <= operands[(TAPS+1)*12-1:24];
    if (in_valid && in_ctx)
      history_window <= operands[(TAPS+1)*12-1:24];
  end

  // Flag cells outside the histogram

  wire [11:0]              twice_index = {1'b0, in_index, 1'b0};
  wire [11:0]              twice_next = twice_index + 12'd1;
  wire                     lower_outside = twice_index < FIRST_CELL || twice_index > LAST_CELL;
  wire                     upper_outside = twice_next < FIRST_CELL || twice_next > LAST_CELL;

  // Register operands

  reg  [(TAPS+1)*12-1:0]   operand_stage;
  reg  [TAPS*8-1:0]        coefficient_stage;

  always @(posedge clk) begin
    operand_stage <= operands;
    coefficient_stage <= coefficient_set;
  end

  // Carry tags beside the data

  reg  [STAGES-1:0]        valid_line;
  reg  [STAGES*LINE-1:0]   tag_line;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_line <= {STAGES{1'b0}};
    else
      valid_line <= {valid_line[STAGES-2:0], in_valid};

  always @(posedge clk)
    tag_line <= {tag_line[(STAGES-1)*LINE-1:0], upper_outside, lower_outside, in_tag};

  // Multiply every tap for both cells

  wire [(LEVELS+1)*TAPS*24-1:0] lower_nodes;
  wire [(LEVELS+1)*TAPS*24-1:0] upper_nodes;

  generate
    for (k = 0; k < TAPS; k = k + 1) begin : tap
      reg [19:0] lower_product;
      reg [19:0] upper_product;

      always @(posedge clk) begin
        lower_product <= coefficient_stage[k*8 +: 8] * operand_stage[k*12 +: 12];
        upper_product <= coefficient_stage[k*8 +: 8] * operand_stage[(k+1)*12 +: 12];
      end

      assign lower_nodes[k*24 +: 24] = {4'd0, lower_product};
      assign upper_nodes[k*24 +: 24] = {4'd0, upper_product};
    end
  endgenerate

  // Add in a registered tree

  wire [1:0]               outside_last = tag_line[(STAGES-2)*LINE+TAG_WIDTH +: 2];

  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : tree
      for (j = 0; j < TAPS; j = j + 1) begin : node
        localparam BELOW = ((level - 1) * TAPS + 2 * j) * 24;
        localparam HERE = (level * TAPS + j) * 24;

        if (j < level_count(level)) begin : sum
          reg  [19+level:0] lower_sum;
          reg  [19+level:0] upper_sum;
          wire [19+level:0] lower_left = lower_nodes[BELOW +: 20+level];
          wire [19+level:0] upper_left = upper_nodes[BELOW +: 20+level];
          wire [19+level:0] lower_right;
          wire [19+level:0] upper_right;

          if (2 * j + 1 < level_count(level - 1)) begin : pair
            assign lower_right = lower_nodes[BELOW+24 +: 20+level];
            assign upper_right = upper_nodes[BELOW+24 +: 20+level];
          end else begin : single
            assign lower_right = {(20+level){1'b0}};
            assign upper_right = {(20+level){1'b0}};
          end

          if (level == LEVELS) begin : last
            always @(posedge clk) begin
              lower_sum <= outside_last[0] ? {(20+level){1'b0}} : lower_left + lower_right;
              upper_sum <= outside_last[1] ? {(20+level){1'b0}} : upper_left + upper_right;
            end
          end else begin : inner
            always @(posedge clk) begin
              lower_sum <= lower_left + lower_right;
              upper_sum <= upper_left + upper_right;
            end
          end

          wire [47:0] lower_wide = {{(28-level){1'b0}}, lower_sum};
          wire [47:0] upper_wide = {{(28-level){1'b0}}, upper_sum};

          assign lower_nodes[HERE +: 24] = lower_wide[23:0];
          assign upper_nodes[HERE +: 24] = upper_wide[23:0];
        end else begin : unused
          assign lower_nodes[HERE +: 24] = 24'd0;
          assign upper_nodes[HERE +: 24] = 24'd0;
        end
      end
    end
  endgenerate

  // Drive outputs

  assign out_valid = valid_line[STAGES-1];
  assign out_tag = tag_line[(STAGES-1)*LINE +: TAG_WIDTH];
  assign out_lower = lower_nodes[LEVELS*TAPS*24 +: 24];
  assign out_upper = upper_nodes[LEVELS*TAPS*24 +: 24];
  assign active = |valid_line;

endmodule
