// Subtraction loop and refilter

module subtract_loop #(
  parameter TAPS = 8,
  parameter GUARD = 3
) (
  input clk,
  input rst_n,
  input scan_en,
  input stream_done,
  input [2:0] stream_count,
  input stream_overflow,
  input [4*10-1:0] stream_cells,
  input [4*72-1:0] stream_outputs,
  input win_cand,
  input [9:0] win_cell,
  input [71:0] win_outputs,
  input win_done,
  input [1:0] pass_template,
  input [3:0] pass_channel,
  input [7:0] pass_sequence,
  input [21:0] pass_photons,
  input pass_saturated,
  output reg handoff_full,
  output reg sub_start,
  output reg sub_done,
  input [4*TAPS*8-1:0] coefficients,
  input [4*20-1:0] gains,
  output reg read_valid,
  output reg window_valid,
  output reg [9:0] address,
  output reg window_first,
  output reg window_last,
  output window_claim,
  output reg [9:0] window_lo,
  output reg [9:0] window_hi,
  output reg write_valid,
  output reg [8:0] write_address,
  output reg [23:0] write_data,
  input [23:0] read_data,
  output list_active,
  output list_final,
  output reg [2:0] list_count,
  output reg list_overflow,
  output reg [3:0] amplitude_ready,
  output [4*10-1:0] list_cells,
  output [4*72-1:0] list_outputs,
  output [4*16-1:0] list_amplitudes,
  output [4*9-1:0] list_offsets,
  output [3:0] list_refit,
  output reg [3:0] list_channel,
  output reg [7:0] list_sequence,
  output reg [21:0] list_photons,
  output reg list_saturated,
  output reg [1:0] list_template,
  input fit_done
);

  localparam HALF = TAPS / 2;
  localparam DECISION_LAG = (GUARD + TAPS - HALF + 8) / 2;
  localparam RETEST_BELOW = TAPS - 1 + GUARD + 8;
  localparam RETEST_ABOVE = TAPS + GUARD + 8;
  localparam WINDOW_REACH = TAPS - 1 + 2 * GUARD + 16 + HALF;

  localparam IDLE = 4'd0;
  localparam PREPARE = 4'd1;
  localparam GAIN = 4'd2;
  localparam AMPLITUDE = 4'd3;
  localparam SCALE = 4'd4;
  localparam READ = 4'd5;
  localparam WINDOW = 4'd6;
  localparam WAIT_WINDOW = 4'd7;
  localparam FINISH = 4'd8;

  reg [3:0] state;
  reg [1:0] entry;
  reg [4:0] step;

  // stream list hand-off register
  reg [2:0] handoff_count;
  reg handoff_overflow;
  reg [4*10-1:0] handoff_cells;
  reg [4*72-1:0] handoff_outputs;

  // working list
  reg [4*10-1:0] entry_cells;
  reg [4*72-1:0] entry_outputs;
  reg [15:0] entry_amplitude [0:3];
  reg [8:0] entry_offset [0:3];
  reg [3:0] entry_refit;

  genvar list_index;
  generate
    for (list_index = 0; list_index < 4; list_index = list_index + 1) begin : g_list
      assign list_amplitudes[list_index*16 +: 16] = entry_amplitude[list_index];
      assign list_offsets[list_index*9 +: 9] = entry_offset[list_index];
    end
  endgenerate

  assign list_cells = entry_cells;
  assign list_outputs = entry_outputs;
  assign list_refit = entry_refit;
  assign list_active = state != IDLE;
  assign list_final = state == FINISH;

  // registered window results
  reg candidate_valid;
  reg [9:0] candidate_cell;
  reg [71:0] candidate_outputs;
  reg window_finished;

  // current entry and its window
  reg [9:0] peak_cell;
  reg [23:0] below;
  reg [23:0] peak;
  reg [23:0] above;
  reg [43:0] product;
  reg [19:0] amplitude;
  reg [8:0] first_word;
  reg [8:0] last_word;
  reg [9:0] window_start;
  reg [9:0] window_end;
  reg [11:0] tap_base;
  reg [9:0] window_word;
  reg [8:0] read_word;

  // fit offset and base cell
  reg [23:0] rise;
  reg [23:0] fall;
  reg [24:0] denominator;
  reg [23:0] magnitude;
  reg negative;
  reg divide_start;
  reg [8:0] offset;
  reg [11:0] base;

  // interpolated and scaled template
  reg [11:0] scaled [0:TAPS];
  reg [4:0] scale_tap;
  reg [7:0] coefficient;
  reg [7:0] previous_coefficient;
  reg [3:0] coefficient_tap;
  reg coefficient_valid;
  reg [15:0] current_term;
  reg [15:0] previous_term;
  reg [3:0] term_tap;
  reg term_valid;
  reg [15:0] weight;
  reg [3:0] weight_tap;
  reg weight_valid;
  reg [17:0] part_high_high;
  reg [17:0] part_high_low;
  reg [17:0] part_low_high;
  reg [9:0] part_low_low;
  reg [3:0] part_tap;
  reg part_valid;
  reg [17:0] sum_top;
  reg [20:0] sum_middle;
  reg [3:0] sum_tap;
  reg sum_valid;

  // pending writes, one stage a cycle from read to write
  reg pending_valid_1;
  reg pending_valid_2;
  reg pending_valid_3;
  reg [8:0] pending_word_1;
  reg [8:0] pending_word_2;
  reg [8:0] pending_word_3;
  reg [23:0] pending_data_3;
  reg [11:0] remove_low;
  reg [11:0] remove_high;

  wire subtract_read_0 = read_valid & ~window_valid;

  // Hold a refilter read until port 0 has latched the word's write at or before the read's own latch edge.
  wire window_reads_memory = ~window_word[9];
  wire window_hit = window_reads_memory & (
    (subtract_read_0 & (address[8:0] == window_word[8:0])) |
    (pending_valid_1 & (pending_word_1 == window_word[8:0])) |
    (pending_valid_2 & (pending_word_2 == window_word[8:0])) |
    (pending_valid_3 & (pending_word_3 == window_word[8:0])));

  assign window_claim = (state == WINDOW) & ~window_hit;

  wire unit_clk;

  // clock the unit only while it holds a list
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | (state != IDLE) | stream_done | handoff_full | sub_start | sub_done),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // take the stream list
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      handoff_full <= 1'b0;
    else if (stream_done)
      handoff_full <= 1'b1;
    else if (state == IDLE)
      handoff_full <= 1'b0;

  always @(posedge unit_clk)
    if (stream_done) begin
      handoff_count <= stream_count;
      handoff_overflow <= stream_overflow;
      handoff_cells <= stream_cells;
      handoff_outputs <= stream_outputs;
    end

  // register window results on arrival
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      window_finished <= 1'b0;
    end else begin
      candidate_valid <= win_cand;
      window_finished <= win_done;
    end

  always @(posedge unit_clk)
    if (win_cand) begin
      candidate_cell <= win_cell;
      candidate_outputs <= win_outputs;
    end

  // rank the candidate and find stale entries
  // Compare cells in 11 bits, so that a cell near 1023 plus D does not wrap to a low cell.
  reg [3:0] done;
  reg [3:0] stays;
  reg [3:0] stale;
  reg candidate_far;
  integer position;
  integer slot;

  always @(*) begin
    candidate_far = 1'b1;
    for (position = 0; position < 4; position = position + 1) begin
      done[position] = position <= {30'd0, entry};
      stays[position] = done[position];
      stale[position] = 1'b0;
      if (done[position]) begin
        if (({1'b0, candidate_cell} <= {1'b0, entry_cells[position*10 +: 10]} + HALF) &
            ({1'b0, entry_cells[position*10 +: 10]} <= {1'b0, candidate_cell} + HALF))
          candidate_far = 1'b0;
      end else if (position < {29'd0, list_count}) begin
        if ((entry_outputs[position*72+24 +: 24] > candidate_outputs[47:24]) |
            ((entry_outputs[position*72+24 +: 24] == candidate_outputs[47:24]) &
             (entry_cells[position*10 +: 10] < candidate_cell)))
          stays[position] = 1'b1;
        if ((entry_cells[position*10 +: 10] >= window_lo) & (entry_cells[position*10 +: 10] <= window_hi))
          stale[position] = 1'b1;
      end
    end
  end

  // drop one stale entry a cycle while the template is scaled
  wire removing = (state == SCALE) & (|stale);
  wire [3:0] closing = {4{removing}} & {|stale[3:0], |stale[2:0], |stale[1:0], stale[0]};

  // insert a new candidate behind every entry that ranks ahead of it
  wire candidate_new = candidate_valid & candidate_far;
  wire inserting = candidate_new & ~stays[3];
  wire [3:0] opening = {4{inserting}} & ~stays;
  wire [3:0] landing = opening & {stays[2:0], 1'b1};
  wire [3:0] moved = closing | opening;

  wire [4*10-1:0] closed_cells = {10'd0, entry_cells[4*10-1:10]};
  wire [4*72-1:0] closed_outputs = {72'd0, entry_outputs[4*72-1:72]};
  wire [3:0] closed_refit = {1'b0, entry_refit[3:1]};
  wire [4*10-1:0] opened_cells = {entry_cells[3*10-1:0], 10'd0};
  wire [4*72-1:0] opened_outputs = {entry_outputs[3*72-1:0], 72'd0};
  wire [3:0] opened_refit = {entry_refit[2:0], 1'b0};

  wire [2:0] count_after = list_count + {2'b00, inserting & (list_count != 3'd4)} - {2'b00, removing};
  wire [2:0] next_entry = {1'b0, entry} + 3'd1;

  // step through the list
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      entry <= 2'd0;
      step <= 5'd0;
      scale_tap <= 5'd0;
      sub_start <= 1'b0;
      sub_done <= 1'b0;
      divide_start <= 1'b0;
      list_count <= 3'd0;
      list_overflow <= 1'b0;
      amplitude_ready <= 4'd0;
      entry_refit <= 4'd0;
      read_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      sub_start <= 1'b0;
      sub_done <= 1'b0;
      divide_start <= 1'b0;
      read_valid <= 1'b0;
      window_valid <= 1'b0;

      // update the entries after the current one
      list_count <= count_after;
      if (candidate_new & (list_count == 3'd4))
        list_overflow <= 1'b1;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (closing[slot])
          entry_refit[slot] <= closed_refit[slot];
        else if (landing[slot])
          entry_refit[slot] <= 1'b1;
        else if (opening[slot])
          entry_refit[slot] <= opened_refit[slot];
      end

      case (state)
        IDLE: begin
          if (handoff_full) begin
            list_count <= handoff_count;
            list_overflow <= handoff_overflow;
            entry_refit <= 4'd0;
            amplitude_ready <= 4'd0;
            entry <= 2'd0;
            sub_start <= 1'b1;
            state <= (handoff_count == 3'd0) ? FINISH : PREPARE;
          end
        end

        PREPARE: begin
          step <= 5'd0;
          state <= GAIN;
        end

        GAIN: begin
          step <= step + 5'd1;
          if (step == 5'd1)
            divide_start <= 1'b1;
          if (step == 5'd19)
            state <= AMPLITUDE;
        end

        AMPLITUDE: begin
          amplitude_ready[entry] <= 1'b1;
          scale_tap <= 5'd0;
          state <= SCALE;
        end

        SCALE: begin
          scale_tap <= scale_tap + 5'd1;
          if (scale_tap == TAPS + 5)
            state <= READ;
        end

        READ: begin
          read_valid <= 1'b1;
          if (read_word == last_word)
            state <= WINDOW;
        end

        WINDOW: begin
          if (window_claim) begin
            read_valid <= window_reads_memory;
            window_valid <= 1'b1;
            if (window_word == window_end)
              state <= WAIT_WINDOW;
          end
        end

        WAIT_WINDOW: begin
          if (window_finished) begin
            if (next_entry < count_after) begin
              entry <= next_entry[1:0];
              state <= PREPARE;
            end else begin
              sub_done <= 1'b1;
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          if (sub_start)
            sub_done <= 1'b1;
          if (fit_done)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end

  // add one gain bit and saturate the amplitude
  wire [24:0] product_sum = {1'b0, product[43:20]} + (product[0] ? {1'b0, peak} : 25'd0);
  wire [19:0] saturated_amplitude = (product[43:36] != 8'd0) ? 20'hfffff : product[35:16];

  // load and update list entries
  always @(posedge unit_clk) begin
    if (state == IDLE && handoff_full) begin
      entry_cells <= handoff_cells;
      entry_outputs <= handoff_outputs;
      list_channel <= pass_channel;
      list_sequence <= pass_sequence;
      list_photons <= pass_photons;
      list_saturated <= pass_saturated;
      list_template <= pass_template;
    end

    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (closing[slot]) begin
        entry_cells[slot*10 +: 10] <= closed_cells[slot*10 +: 10];
        entry_outputs[slot*72 +: 72] <= closed_outputs[slot*72 +: 72];
      end else if (landing[slot]) begin
        entry_cells[slot*10 +: 10] <= candidate_cell;
        entry_outputs[slot*72 +: 72] <= candidate_outputs;
      end else if (opening[slot]) begin
        entry_cells[slot*10 +: 10] <= opened_cells[slot*10 +: 10];
        entry_outputs[slot*72 +: 72] <= opened_outputs[slot*72 +: 72];
      end
    end

    if (state == AMPLITUDE) begin
      entry_amplitude[entry] <= saturated_amplitude[19:4];
      entry_offset[entry] <= offset;
    end
  end

  // multiply the peak by the gain, one bit a cycle
  always @(posedge unit_clk) begin
    if (state == PREPARE) begin
      peak_cell <= entry_cells[entry*10 +: 10];
      below <= entry_outputs[entry*72 +: 24];
      peak <= entry_outputs[entry*72+24 +: 24];
      above <= entry_outputs[entry*72+48 +: 24];
      product <= {24'd0, gains[list_template*20 +: 20]};
    end else if (state == GAIN) begin
      product <= {product_sum, product[19:1]};
    end

    if (state == AMPLITUDE)
      amplitude <= saturated_amplitude;
  end

  // divide for the fit offset meanwhile
  wire divide_done;
  wire [7:0] quotient;
  wire quotient_saturated;

  seq_divider #(
    .WIDTH(25)
  ) u_divider (
    .clk(unit_clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend_high({2'b00, magnitude[23:1]}),
    .dividend_low({magnitude[0], 3'd0}),
    .divisor(denominator),
    .done(divide_done),
    .quotient(quotient),
    .saturated(quotient_saturated)
  );

  // The offset's quotient is at most 128, so the divider never saturates here.
  wire borrow = negative & (quotient != 8'd0);

  always @(posedge unit_clk) begin
    if (state == GAIN && step == 5'd0) begin
      rise <= peak - below;
      fall <= peak - above;
    end

    if (state == GAIN && step == 5'd1) begin
      denominator <= {1'b0, rise} + {1'b0, fall};
      negative <= fall > rise;
      magnitude <= (fall > rise) ? fall - rise : rise - fall;
    end

    if (divide_done) begin
      offset <= negative ? -{1'b0, quotient} : {1'b0, quotient};
      base <= {2'b00, peak_cell} - {11'd0, borrow};
    end
  end

  // place the entry's words and window
  wire [11:0] retest_low = base - RETEST_BELOW;
  wire [11:0] retest_high = base + RETEST_ABOVE;
  wire [11:0] window_bin = base - WINDOW_REACH;
  wire [11:0] first_bin = base - HALF;
  wire [11:0] last_bin = base - HALF + TAPS;
  wire [9:0] clipped_high = retest_high[10] ? 10'd1023 : retest_high[9:0];

  always @(posedge unit_clk)
    if (state == AMPLITUDE) begin
      first_word <= first_bin[11] ? 9'd0 : first_bin[9:1];
      last_word <= last_bin[10] ? 9'd511 : last_bin[9:1];
      window_start <= window_bin[11] ? 10'd0 : {1'b0, window_bin[9:1]};
      window_end <= {1'b0, clipped_high[9:1]} + DECISION_LAG;
      window_lo <= retest_low[11] ? 10'd0 : retest_low[9:0];
      window_hi <= clipped_high;
      tap_base <= HALF - base;
    end

  // interpolate the template at the fraction and scale it by the amplitude
  integer tap;
  integer template_choice;
  reg [7:0] tap_coefficient;

  always @(*) begin
    tap_coefficient = 8'd0;
    for (template_choice = 0; template_choice < 4; template_choice = template_choice + 1)
      for (tap = 0; tap < TAPS; tap = tap + 1)
        if (list_template == template_choice[1:0] && scale_tap == tap[4:0])
          tap_coefficient = coefficients[(template_choice * TAPS + tap) * 8 +: 8];
  end

  // copy the fraction and its complement next to the scale multipliers
  // The offset settles in GAIN, at least two edges before the first SCALE product reads the copies.
  reg [7:0] fraction;
  reg [8:0] fraction_rest;

  always @(posedge unit_clk) begin
    fraction <= offset[7:0];
    fraction_rest <= 9'd256 - {1'b0, offset[7:0]};
  end

  wire scale_issue = (state == SCALE) & (scale_tap <= TAPS);
  wire [16:0] current_product = fraction_rest * coefficient;
  wire [17:0] low_product = amplitude[9:0] * weight[7:0];
  wire [20:0] scale_sum = {1'b0, sum_top, 2'b00} + {8'd0, sum_middle[20:8]};

  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      term_valid <= 1'b0;
      weight_valid <= 1'b0;
      part_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      coefficient_valid <= scale_issue;
      term_valid <= coefficient_valid;
      weight_valid <= term_valid;
      part_valid <= weight_valid;
      sum_valid <= part_valid;
    end

  always @(posedge unit_clk) begin
    if (scale_issue) begin
      coefficient <= tap_coefficient;
      previous_coefficient <= (scale_tap == 5'd0) ? 8'd0 : coefficient;
      coefficient_tap <= scale_tap[3:0];
    end

    // weight of the tap and of the one before it
    if (coefficient_valid) begin
      current_term <= current_product[15:0];
      previous_term <= fraction * previous_coefficient;
      term_tap <= coefficient_tap;
    end

    if (term_valid) begin
      weight <= current_term + previous_term;
      weight_tap <= term_tap;
    end

    // split the amplitude and the weight in halves
    if (weight_valid) begin
      part_high_high <= amplitude[19:10] * weight[15:8];
      part_high_low <= amplitude[19:10] * weight[7:0];
      part_low_high <= amplitude[9:0] * weight[15:8];
      part_low_low <= low_product[17:8];
      part_tap <= weight_tap;
    end

    if (part_valid) begin
      sum_top <= part_high_high;
      sum_middle <= {1'b0, part_high_low, 2'b00} + {3'd0, part_low_high} + {11'd0, part_low_low};
      sum_tap <= part_tap;
    end

    for (tap = 0; tap <= TAPS; tap = tap + 1)
      if (sum_valid && sum_tap == tap[3:0])
        scaled[tap] <= (scale_sum[20:12] != 9'd0) ? 12'hfff : scale_sum[11:0];
  end

  // issue subtraction reads and then the window
  always @(posedge unit_clk) begin
    if (state == SCALE)
      read_word <= first_word;
    else if (state == READ)
      read_word <= read_word + 9'd1;

    if (state == READ)
      address <= {1'b0, read_word};
    else if (window_claim)
      address <= window_word;

    if (state == READ)
      window_word <= window_start;
    else if (window_claim)
      window_word <= window_word + 10'd1;

    if (window_claim) begin
      window_first <= window_word == window_start;
      window_last <= window_word == window_end;
    end
  end

  // decode the taps under each word a cycle ahead
  // Bit t of tap_hit_2 is set when the word's low cell falls on tap t - 1, so its high cell falls on tap t.
  wire signed [11:0] tap_index_low = $signed({2'b00, pending_word_1, 1'b0}) + $signed(tap_base);
  reg [TAPS+1:0] tap_hit_2;
  integer hit;

  always @(posedge unit_clk)
    for (hit = 0; hit <= TAPS + 1; hit = hit + 1)
      tap_hit_2[hit] <= tap_index_low == hit - 1;

  // select the scaled taps under each word
  reg [11:0] select_low;
  reg [11:0] select_high;

  always @(*) begin
    select_low = 12'd0;
    select_high = 12'd0;
    for (tap = 0; tap <= TAPS; tap = tap + 1) begin
      select_low = select_low | (tap_hit_2[tap + 1] ? scaled[tap] : 12'd0);
      select_high = select_high | (tap_hit_2[tap] ? scaled[tap] : 12'd0);
    end
  end

  // read, subtract and write back
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      pending_valid_1 <= 1'b0;
      pending_valid_2 <= 1'b0;
      pending_valid_3 <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pending_valid_1 <= subtract_read_0;
      pending_valid_2 <= pending_valid_1;
      pending_valid_3 <= pending_valid_2;
      write_valid <= pending_valid_3;
    end

  always @(posedge unit_clk) begin
    pending_word_1 <= address[8:0];
    pending_word_2 <= pending_word_1;
    pending_word_3 <= pending_word_2;
    pending_data_3 <= read_data;
    remove_low <= select_low;
    remove_high <= select_high;
    write_address <= pending_word_3;
    write_data[11:0] <= (pending_data_3[11:0] > remove_low) ? pending_data_3[11:0] - remove_low : 12'd0;
    write_data[23:12] <= (pending_data_3[23:12] > remove_high) ? pending_data_3[23:12] - remove_high : 12'd0;
  end

  // check the refilter never reads a word ahead of its write
  // check that done entries stay and stale ones are gone before the window
  always @(posedge clk)
    if (rst_n) begin
      assert (!(window_valid && read_valid && (
        (pending_valid_1 && pending_word_1 == address[8:0]) ||
        (pending_valid_2 && pending_word_2 == address[8:0]) ||
        (pending_valid_3 && pending_word_3 == address[8:0]) ||
        (write_valid && write_address == address[8:0]))));
      assert (!(stream_done && handoff_full));
      assert (!((state != IDLE) && (|(moved & done))));
      assert (!((state == READ) && (|stale)));
      assert (!(candidate_valid && (state != WINDOW) && (state != WAIT_WINDOW)));
      assert (!(coefficient_valid && (fraction != offset[7:0])));
    end

endmodule
