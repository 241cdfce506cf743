// Matched filter

module matched_filter #(
  parameter TAPS      = 8,
  parameter WIDTH     = 23,
  parameter TAG_WIDTH = 14
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input  [4*TAPS*8-1:0]    coefficients,
  input                    template_write,
  input                    in_valid,
  input                    in_ctx,
  input                    in_first,
  input  [9:0]             in_index,
  input  [23:0]            in_bins,
  input  [1:0]             in_template,
  input  [TAG_WIDTH-1:0]   in_tag,
  output                   out_valid,
  output [TAG_WIDTH-1:0]   out_tag,
  output [WIDTH-1:0]       out_lower,
  output [WIDTH-1:0]       out_upper,
  output                   active
);

  // The word n gives the outputs of cells 2n-LAG and 2n-LAG+1.
  localparam integer LAG = TAPS - 1 - TAPS / 2;
  localparam [11:0] FIRST_CELL = LAG[11:0];
  localparam [11:0] LAST_CELL = 12'd1023 + FIRST_CELL;
  localparam HISTORY = TAPS - 1;
  localparam DIGITS = 5;
  localparam PAIRS = (TAPS + 1) / 2;

  // With an even LAG both cells of a word leave the histogram together.
  localparam FLAGS = LAG % 2 == 0 ? 1 : 2;

  genvar k;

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
  wire [1:0]               outside = {upper_outside, lower_outside};

  // Register operands

  reg  [(TAPS+1)*12-1:0]   operand_stage;
  reg  [TAPS*DIGITS*3-1:0] digit_stage;
  reg  [FLAGS-1:0]         outside_stage;
  reg  [FLAGS-1:0]         outside_pairs;

  always @(posedge clk) begin
    operand_stage <= operands;
    outside_stage <= outside[FLAGS-1:0];
    outside_pairs <= outside_stage;
  end

  // Recode a coefficient into radix-4 digits
  // Digit k of -2 to 2 is kept as its sign, a two and a one, so that each product selects five rows of
  // its operand and no longer decodes the static coefficient behind the operand stage.
  function [DIGITS*3-1:0] recode;
    input [7:0] value;
    reg   [10:0] padded;
    reg   [2:0]  group;
    integer      digit;
    begin
      padded = {2'b00, value, 1'b0};
      for (digit = 0; digit < DIGITS; digit = digit + 1) begin
        group = padded[2*digit+2 -: 3];
        recode[digit*3]   = group[1] ^ group[0];
        recode[digit*3+1] = group == 3'b011 || group == 3'b100;
        recode[digit*3+2] = group[2] && !(group[1] && group[0]);
      end
    end
  endfunction

  // Multiply an operand by a recoded coefficient, modulo 2^21
  function [20:0] product;
    input [DIGITS*3-1:0] digits;
    input [11:0]         operand;
    reg   [12:0]         magnitude;
    reg   [20:0]         row;
    integer              digit;
    begin
      product = 21'd0;
      for (digit = 0; digit < DIGITS; digit = digit + 1) begin
        magnitude = digits[digit*3] ? {1'b0, operand} : (digits[digit*3+1] ? {operand, 1'b0} : 13'd0);
        row = ({21{digits[digit*3+2]}} ^ {8'd0, magnitude}) + {20'd0, digits[digit*3+2]};
        product = product + (row << (2 * digit));
      end
    end
  endfunction

  wire [TAPS*DIGITS*3-1:0] digit_set;

  generate
    for (k = 0; k < TAPS; k = k + 1) begin : recoded
      assign digit_set[k*DIGITS*3 +: DIGITS*3] = recode(coefficient_set[k*8 +: 8]);
    end
  endgenerate

  // Load coefficients when the template or its taps change

  reg  [1:0]               stage_template;
  reg                      stage_reload;
  wire                     stage_load = stage_reload || in_template != stage_template;
  wire                     stage_clk;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    digit_stage <= digit_set;
    stage_template <= in_template;
  end

  // A pending reload loads the stage at the next edge, so the flag only holds the write strobe.
  // It comes out of reset set, because a core reset restores the flat taps.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_reload <= 1'b1;
    else
      stage_reload <= template_write;

  // Carry tags beside the data

  reg  [2:0]               valid_line;
  reg  [3*TAG_WIDTH-1:0]   tag_line;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_line <= 3'd0;
    else
      valid_line <= {valid_line[1:0], in_valid};

  always @(posedge clk)
    tag_line <= {tag_line[2*TAG_WIDTH-1:0], in_tag};

  // Multiply and add the taps in pairs

  wire [PAIRS*21-1:0]      lower_pairs;
  wire [PAIRS*21-1:0]      upper_pairs;

  generate
    for (k = 0; k < PAIRS; k = k + 1) begin : pair
      wire [DIGITS*3-1:0] near = digit_stage[2*k*DIGITS*3 +: DIGITS*3];
      wire [11:0] lower_near = operand_stage[2*k*12 +: 12];
      wire [11:0] upper_near = operand_stage[(2*k+1)*12 +: 12];

      if (2 * k + 1 < TAPS) begin : both
        reg  [20:0] lower_sum;
        reg  [20:0] upper_sum;
        wire [DIGITS*3-1:0] far = digit_stage[(2*k+1)*DIGITS*3 +: DIGITS*3];
        wire [11:0] lower_far = operand_stage[(2*k+1)*12 +: 12];
        wire [11:0] upper_far = operand_stage[(2*k+2)*12 +: 12];

        always @(posedge clk) begin
          lower_sum <= product(near, lower_near) + product(far, lower_far);
          upper_sum <= product(near, upper_near) + product(far, upper_far);
        end

        assign lower_pairs[k*21 +: 21] = lower_sum;
        assign upper_pairs[k*21 +: 21] = upper_sum;
      end else begin : single
        reg  [19:0] lower_product;
        reg  [19:0] upper_product;
        wire [20:0] lower_full = product(near, lower_near);
        wire [20:0] upper_full = product(near, upper_near);

        always @(posedge clk) begin
          lower_product <= lower_full[19:0];
          upper_product <= upper_full[19:0];
        end

        assign lower_pairs[k*21 +: 21] = {1'b0, lower_product};
        assign upper_pairs[k*21 +: 21] = {1'b0, upper_product};
      end
    end
  endgenerate

  // Add the pairs

  reg  [WIDTH-1:0]         lower_total;
  reg  [WIDTH-1:0]         upper_total;
  reg  [WIDTH-1:0]         lower_output;
  reg  [WIDTH-1:0]         upper_output;
  integer                  pair_index;

  always @* begin
    lower_total = {WIDTH{1'b0}};
    upper_total = {WIDTH{1'b0}};
    for (pair_index = 0; pair_index < PAIRS; pair_index = pair_index + 1) begin
      lower_total = lower_total + {{(WIDTH-21){1'b0}}, lower_pairs[pair_index*21 +: 21]};
      upper_total = upper_total + {{(WIDTH-21){1'b0}}, upper_pairs[pair_index*21 +: 21]};
    end
  end

  always @(posedge clk) begin
    lower_output <= outside_pairs[0] ? {WIDTH{1'b0}} : lower_total;
    upper_output <= outside_pairs[FLAGS-1] ? {WIDTH{1'b0}} : upper_total;
  end

  // Drive outputs

  assign out_valid = valid_line[2];
  assign out_tag = tag_line[2*TAG_WIDTH +: TAG_WIDTH];
  assign out_lower = lower_output;
  assign out_upper = upper_output;
  assign active = |valid_line;

endmodule
