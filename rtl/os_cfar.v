// Ordered-statistic CFAR

module os_cfar #(
  parameter TAPS  = 8,
  parameter GUARD = 3,
  parameter WIDTH = 23
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,
  input  [3:0]          cfar_rank,
  input  [7:0]          cfar_scale,
  input  [23:0]         min_level,
  input                 in_valid,
  input                 in_ctx,
  input                 in_first,
  input                 in_last,
  input  [8:0]          in_index,
  input  [1:0]          in_tested,
  input  [WIDTH-1:0]    in_lower,
  input  [WIDTH-1:0]    in_upper,
  output                out_valid,
  output                out_ctx,
  output                out_first,
  output                out_last,
  output                out_candidate,
  output [9:0]          out_cell,
  output [3*WIDTH-1:0]  out_outputs,
  output                active
);

  // Window position p holds the output of cell c+1-p, where c is the lower
  // cell of the newest pair. Cells under test sit at LOWER and UPPER. Each new
  // cell is compared once with every older cell that it is later ranked
  // against, and the order bit travels with it, so the rank network only counts.
  localparam SPAN = 2 * GUARD + 18;
  localparam REACH = 2 * GUARD + 17;
  localparam LOWER = GUARD + 9;
  localparam UPPER = GUARD + 8;
  localparam integer OFFSET_CELLS = (TAPS - 1 - TAPS / 2) + GUARD + 8;
  localparam [9:0] OFFSET = OFFSET_CELLS[9:0];

  function lower_reference;
    input integer position;
    lower_reference = (position >= 1 && position <= 8) || (position >= 2 * GUARD + 10 && position <= 2 * GUARD + 17);
  endfunction

  function upper_reference;
    input integer position;
    upper_reference = (position >= 0 && position <= 7) || (position >= 2 * GUARD + 9 && position <= 2 * GUARD + 16);
  endfunction

  // Name the order bits that the snapshot holds
  function held_order_needed;
    input integer position;
    input integer distance;
    held_order_needed = (lower_reference(position) && lower_reference(position + distance))
                     || (upper_reference(position) && upper_reference(position + distance))
                     || (distance == 1 && position >= UPPER - 1 && position <= LOWER);
  endfunction

  // Name the order bits that a later word of the context reads
  function kept_order_needed;
    input integer position;
    input integer distance;
    integer later;
    begin
      kept_order_needed = 0;
      for (later = position + 2; later + distance < SPAN; later = later + 2)
        if (held_order_needed(later, distance))
          kept_order_needed = 1;
    end
  endfunction

  function compare_needed;
    input integer position;
    input integer distance;
    compare_needed = position + distance < SPAN && (held_order_needed(position, distance) || kept_order_needed(position, distance));
  endfunction

  function held_value_needed;
    input integer position;
    held_value_needed = lower_reference(position) || upper_reference(position) || (position >= UPPER - 1 && position <= LOWER + 1);
  endfunction

  function value_used;
    input integer position;
    value_used = held_value_needed(position) || (position >= 1 && compare_needed(0, position)) || (position >= 2 && compare_needed(1, position - 1));
  endfunction

  function kept_value_needed;
    input integer position;
    integer later;
    begin
      kept_value_needed = 0;
      for (later = position + 2; later < SPAN; later = later + 2)
        if (value_used(later))
          kept_value_needed = 1;
    end
  endfunction

  function integer slot_position;
    input integer slot;
    slot_position = slot < 8 ? slot : 2 * GUARD + 1 + slot;
  endfunction

  function integer position_slot;
    input integer position;
    position_slot = position < 8 ? position : (position >= 2 * GUARD + 9 && position <= 2 * GUARD + 16 ? position - 2 * GUARD - 1 : -1);
  endfunction

  function [4:0] count_ones;
    input [15:0] bits;
    reg   [15:0] pairs;
    reg   [11:0] quads;
    reg   [7:0]  octets;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1)
        pairs[i*2 +: 2] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
      for (i = 0; i < 4; i = i + 1)
        quads[i*3 +: 3] = {1'b0, pairs[i*4 +: 2]} + {1'b0, pairs[i*4+2 +: 2]};
      for (i = 0; i < 2; i = i + 1)
        octets[i*4 +: 4] = {1'b0, quads[i*6 +: 3]} + {1'b0, quads[i*6+3 +: 3]};
      count_ones = {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
    end
  endfunction

  genvar p;
  genvar d;
  genvar j;
  genvar k;

  // Register the snapshot tags

  reg                   held_valid;
  reg                   held_ctx;
  reg  [3:0]            held_order_ctx;
  reg                   held_first;
  reg                   held_last;
  reg  [8:0]            held_index;
  reg  [1:0]            held_tested;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= in_valid;

  // The order bits take four copies of held_ctx, each for every fourth position, so that each copy
  // drives a small part of the load of use_lower, whose path through the rank network is the tightest
  // of the stage.
  always @(posedge clk) begin
    held_ctx <= in_ctx;
    held_order_ctx <= {4{in_ctx}};
    held_first <= in_first;
    held_last <= in_last;
    held_index <= in_index;
    held_tested <= in_tested;
  end

  // Clock the remaining snapshots only for a valid word

  wire                  snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  // Shift the new pair into the context's window

  wire [SPAN*WIDTH-1:0] base_value;
  wire [SPAN*WIDTH-1:0] new_value;
  wire [SPAN*REACH-1:0] base_order;
  wire [SPAN*REACH-1:0] new_order;
  wire [SPAN*WIDTH-1:0] held_value;
  wire [SPAN*REACH-1:0] held_order;

  assign new_value[WIDTH-1:0] = in_upper;
  assign new_value[2*WIDTH-1:WIDTH] = in_lower;

  generate
    for (p = 0; p < SPAN; p = p + 1) begin : position
      if (p >= 2) begin : shifted
        assign new_value[p*WIDTH +: WIDTH] = base_value[(p-2)*WIDTH +: WIDTH];
      end

      if (kept_value_needed(p)) begin : kept
        reg [WIDTH-1:0] stream_value;
        reg [WIDTH-1:0] window_value;

        always @(posedge clk) begin
          if (in_valid && !in_ctx)
            stream_value <= new_value[p*WIDTH +: WIDTH];
          if (in_valid && in_ctx)
            window_value <= new_value[p*WIDTH +: WIDTH];
        end

        assign base_value[p*WIDTH +: WIDTH] = in_first ? {WIDTH{1'b0}} : (in_ctx ? window_value : stream_value);

        // Read a held value from the context register, which took the same value at the same edge
        if (held_value_needed(p)) begin : reused
          assign held_value[p*WIDTH +: WIDTH] = held_ctx ? window_value : stream_value;
        end
      end else begin : dropped
        assign base_value[p*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end

      if (held_value_needed(p) && !kept_value_needed(p)) begin : held
        reg [WIDTH-1:0] snapshot;

        always @(posedge snapshot_clk)
          snapshot <= new_value[p*WIDTH +: WIDTH];

        assign held_value[p*WIDTH +: WIDTH] = snapshot;
      end else if (!held_value_needed(p)) begin : skipped
        assign held_value[p*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end

      for (d = 1; d <= REACH; d = d + 1) begin : order
        localparam BIT = p * REACH + d - 1;
        localparam SELECT = d == 1 && (p == LOWER || p == UPPER || p == UPPER - 1);

        // Compare each new cell with the older cells it will be ranked against
        if (p < 2 && compare_needed(p, d)) begin : compared
          assign new_order[BIT] = new_value[p*WIDTH +: WIDTH] > new_value[(p+d)*WIDTH +: WIDTH];
        end else if (p < 2) begin : ignored
          assign new_order[BIT] = 1'b0;
        end else begin : shifted
          assign new_order[BIT] = base_order[BIT-2*REACH];
        end

        if (kept_order_needed(p, d)) begin : kept
          reg stream_order;
          reg window_order;

          always @(posedge clk) begin
            if (in_valid && !in_ctx)
              stream_order <= new_order[BIT];
            if (in_valid && in_ctx)
              window_order <= new_order[BIT];
          end

          assign base_order[BIT] = in_first ? 1'b0 : (in_ctx ? window_order : stream_order);

          // Read a held order bit from the context register, as for the values
          if (held_order_needed(p, d) && !SELECT) begin : reused
            assign held_order[BIT] = held_order_ctx[p%4] ? window_order : stream_order;
          end
        end else begin : dropped
          assign base_order[BIT] = 1'b0;
        end

        // Keep a snapshot where no context register holds the bit, and for the three bits that pick the
        // cell under test, because they select the rank network and a multiplexer ahead of them would eat
        // the little slack of that path.
        if (held_order_needed(p, d) && (SELECT || !kept_order_needed(p, d))) begin : held
          reg snapshot;

          always @(posedge snapshot_clk)
            snapshot <= new_order[BIT];

          assign held_order[BIT] = snapshot;
        end else if (!held_order_needed(p, d)) begin : skipped
          assign held_order[BIT] = 1'b0;
        end
      end
    end
  endgenerate

  // Pick the cell of the pair that can be a local maximum

  wire                  lower_rises = held_order[LOWER*REACH];
  wire                  upper_rises = held_order[UPPER*REACH];
  wire                  beyond_rises = held_order[(UPPER-1)*REACH];
  wire                  lower_peak = lower_rises && !upper_rises;
  wire                  upper_peak = upper_rises && !beyond_rises;
  wire                  use_lower = lower_peak;
  wire                  possible = (lower_peak && held_tested[0]) || (upper_peak && held_tested[1]);

  // Rank the references of both cells by counting
  // Both cells are ranked side by side and use_lower picks the hit at the end, because ahead of the
  // counts its fan-out to every comparison bit was a third of the rank path.
  wire [16*16-1:0]      lower_beats;
  wire [16*16-1:0]      upper_beats;
  wire [15:0]           lower_match;
  wire [15:0]           upper_match;

  generate
    for (j = 0; j < 16; j = j + 1) begin : slot
      for (k = 0; k < 16; k = k + 1) begin : other
        if (k < j) begin : newer
          localparam NEAR = slot_position(k);
          localparam DISTANCE = slot_position(j) - NEAR;
          wire lower_above = held_order[(NEAR+1)*REACH+DISTANCE-1];
          wire upper_above = held_order[NEAR*REACH+DISTANCE-1];

          assign lower_beats[j*16+k] = lower_above;
          assign lower_beats[k*16+j] = !lower_above;
          assign upper_beats[j*16+k] = upper_above;
          assign upper_beats[k*16+j] = !upper_above;
        end else if (k == j) begin : itself
          assign lower_beats[j*16+k] = 1'b0;
          assign upper_beats[j*16+k] = 1'b0;
        end
      end

      wire [4:0] lower_count = count_ones(lower_beats[j*16 +: 16]);
      wire [4:0] upper_count = count_ones(upper_beats[j*16 +: 16]);

      assign lower_match[j] = lower_count[3:0] == cfar_rank;
      assign upper_match[j] = upper_count[3:0] == cfar_rank;
    end
  endgenerate

  // Select the statistic by position

  wire [SPAN-1:0]       hit;

  generate
    for (p = 0; p < SPAN; p = p + 1) begin : pick
      localparam AS_UPPER = position_slot(p);
      localparam AS_LOWER = p >= 1 ? position_slot(p - 1) : -1;
      wire upper_hit;
      wire lower_hit;

      if (AS_UPPER >= 0) begin : upper_slot
        assign upper_hit = upper_match[AS_UPPER];
      end else begin : upper_none
        assign upper_hit = 1'b0;
      end

      if (AS_LOWER >= 0) begin : lower_slot
        assign lower_hit = lower_match[AS_LOWER];
      end else begin : lower_none
        assign lower_hit = 1'b0;
      end

      assign hit[p] = use_lower ? lower_hit : upper_hit;
    end
  endgenerate

  reg  [WIDTH-1:0]      statistic;
  integer               select;

  always @* begin
    statistic = {WIDTH{1'b0}};
    for (select = 0; select < SPAN; select = select + 1)
      statistic = statistic | ({WIDTH{hit[select]}} & held_value[select*WIDTH +: WIDTH]);
  end

  // Keep the three outputs around the chosen cell

  wire [3*WIDTH-1:0]    lower_outputs = {held_value[UPPER*WIDTH +: WIDTH], held_value[LOWER*WIDTH +: WIDTH], held_value[(LOWER+1)*WIDTH +: WIDTH]};
  wire [3*WIDTH-1:0]    upper_outputs = {held_value[(UPPER-1)*WIDTH +: WIDTH], held_value[UPPER*WIDTH +: WIDTH], held_value[LOWER*WIDTH +: WIDTH]};

  reg                   rank_valid;
  reg                   rank_ctx;
  reg                   rank_first;
  reg                   rank_last;
  reg  [8:0]            rank_index;
  reg                   rank_possible;
  reg                   rank_lower;
  reg  [WIDTH-1:0]      rank_statistic;
  reg  [3*WIDTH-1:0]    rank_outputs;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rank_valid <= 1'b0;
    else
      rank_valid <= held_valid;

  always @(posedge clk) begin
    rank_ctx <= held_ctx;
    rank_first <= held_first;
    rank_last <= held_last;
    rank_index <= held_index;
    rank_possible <= possible;
    rank_lower <= use_lower;
    rank_statistic <= statistic;
    rank_outputs <= use_lower ? lower_outputs : upper_outputs;
  end

  // Scale the statistic and drop the four fraction bits, as the threshold does

  wire [WIDTH+7:0]      scaled = {8'd0, rank_statistic} * {{WIDTH{1'b0}}, cfar_scale};
  wire [WIDTH+23:0]     peak_level = {24'd0, rank_outputs[WIDTH +: WIDTH]};

  reg                   scale_valid;
  reg                   scale_ctx;
  reg                   scale_first;
  reg                   scale_last;
  reg  [8:0]            scale_index;
  reg                   scale_possible;
  reg                   scale_lower;
  reg                   scale_above_min;
  reg  [WIDTH+3:0]      scale_product;
  reg  [3*WIDTH-1:0]    scale_outputs;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      scale_valid <= 1'b0;
    else
      scale_valid <= rank_valid;

  always @(posedge clk) begin
    scale_ctx <= rank_ctx;
    scale_first <= rank_first;
    scale_last <= rank_last;
    scale_index <= rank_index;
    scale_possible <= rank_possible;
    scale_lower <= rank_lower;
    scale_above_min <= peak_level[23:0] > min_level;
    scale_product <= scaled[WIDTH+7:4];
    scale_outputs <= rank_outputs;
  end

  // Test against the threshold

  wire                  above_scaled = scale_product < {4'd0, scale_outputs[WIDTH +: WIDTH]};
  wire [9:0]            lower_cell = {scale_index, 1'b0} - OFFSET;

  reg                   decision_valid;
  reg                   decision_ctx;
  reg                   decision_first;
  reg                   decision_last;
  reg                   decision_candidate;
  reg  [9:0]            decision_cell;
  reg  [3*WIDTH-1:0]    decision_outputs;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      decision_valid <= 1'b0;
    else
      decision_valid <= scale_valid;

  always @(posedge clk) begin
    decision_ctx <= scale_ctx;
    decision_first <= scale_first;
    decision_last <= scale_last;
    decision_candidate <= scale_possible && scale_above_min && above_scaled;
    decision_cell <= lower_cell + {9'd0, !scale_lower};
    decision_outputs <= scale_outputs;
  end

  // Drive outputs

  assign out_valid = decision_valid;
  assign out_ctx = decision_ctx;
  assign out_first = decision_first;
  assign out_last = decision_last;
  assign out_candidate = decision_candidate;
  assign out_cell = decision_cell;
  assign out_outputs = decision_outputs;
  assign active = held_valid || rank_valid || scale_valid || decision_valid;

endmodule
