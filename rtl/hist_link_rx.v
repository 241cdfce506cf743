// Histogram link receiver

module hist_link_rx (
  input clk_hist,
  input rst_hist_n,
  input clk_core,
  input rst_core_n,
  input core_rst_n,
  input scan_mode,
  input scan_en,
  input hist_valid,
  input [31:0] hist_data,
  output reg hist_ready,
  output reg beat_valid,
  output reg [31:0] beat_data,
  input beat_take,
  output link_reset
);

  localparam DEPTH = 8;

  // reset the builder side from either pin
  // A core reset clears this side at once, because hist_ready must be 0 while either reset is asserted.
  // The registers that this reset clears feed only each other, the FIFO words, input_data and the
  // synchronizers of the core side, so the asynchronous edge stays within the link.
  wire link_pins_n = rst_hist_n & rst_core_n;
  wire write_reset_synced;
  wire write_rst_n;

  sync_cell u_write_reset_sync (
    .clk(clk_hist),
    .rst_n(link_pins_n),
    .d(1'b1),
    .q(write_reset_synced)
  );

  assign write_rst_n = scan_mode ? link_pins_n : write_reset_synced;

  // reset the builder side of the handshake from the core pin only
  // flush_done and the request synchronizer keep their state through rst_hist_n, so that an answer given
  // before that reset is never taken for one after it.
  wire handshake_reset_synced;
  wire handshake_rst_n;

  sync_cell u_handshake_reset_sync (
    .clk(clk_hist),
    .rst_n(rst_core_n),
    .d(1'b1),
    .q(handshake_reset_synced)
  );

  assign handshake_rst_n = scan_mode ? rst_core_n : handshake_reset_synced;

  // flush handshake across the clocks
  // Only the core reset clears the core side. A builder reset reaches it as hist_fresh through a
  // synchronizer, so the parser never sees an asynchronous edge. The core side's request and the builder
  // side's echo of it form a four-phase handshake, and each flag holds until it is answered, so a reset of
  // any width is seen.
  reg hist_fresh;
  reg flush_done;
  reg flush_request;
  reg read_running;
  wire request_in_hist;
  wire fresh_in_core;
  wire done_in_core;

  sync_cell u_request_sync (
    .clk(clk_hist),
    .rst_n(handshake_rst_n),
    .d(flush_request),
    .q(request_in_hist)
  );

  sync_cell u_fresh_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(hist_fresh),
    .q(fresh_in_core)
  );

  sync_cell u_done_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(flush_done),
    .q(done_in_core)
  );

  // Hold both sides empty from a reset or a flush request until the handshake has run
  wire write_clear = hist_fresh | flush_done | request_in_hist;
  wire read_clear = ~read_running | fresh_in_core;

  assign link_reset = read_clear;

  // FIFO storage, written on the builder clock
  reg [31:0] storage [0:DEPTH-1];
  reg [3:0] write_pointer;
  reg [2:0] write_gray;
  reg [3:0] read_pointer;
  reg [2:0] read_gray;

  // input register
  reg input_valid;
  reg [31:0] input_data;
  wire accept = hist_valid & hist_ready;
  wire ready_next;

  // clock the builder side only while beats move or ready must change
  wire write_clk;

  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_write_gate (
    .clk(clk_hist),
    .enable(write_clear | hist_valid | input_valid | (ready_next != hist_ready)),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // step the builder side of the handshake
  // Clear hist_fresh on a request that has not been answered yet, and echo the request as flush_done.
  // flush_done takes the clock pin, because the enable of u_write_gate changes with an asynchronous reset.
  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n)
      hist_fresh <= 1'b1;
    else if (request_in_hist && !flush_done)
      hist_fresh <= 1'b0;

  always @(posedge clk_hist or negedge handshake_rst_n)
    if (!handshake_rst_n)
      flush_done <= 1'b0;
    else
      flush_done <= request_in_hist;

  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept & ~write_clear;

  always @(posedge write_clk)
    if (accept)
      input_data <= hist_data;

  // write the input register into the FIFO
  wire [3:0] write_pointer_next = write_pointer + {3'b000, input_valid};

  // clock each word only when it is written
  // Take these gates from clk_hist itself. Their enables imply that of u_write_gate, so a gate behind it
  // would only add a clock level.
  genvar word_index;
  generate
    for (word_index = 0; word_index < DEPTH; word_index = word_index + 1) begin : g_word
      localparam [2:0] WORD = word_index;
      wire word_clk;

      clock_gate u_word_gate (
        .clk(clk_hist),
        .enable(input_valid & (write_pointer[2:0] == WORD)),
        .scan_en(scan_en),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk)
        storage[word_index] <= input_data;
    end
  endgenerate

  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 3'd0;
    end else if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 3'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next[2:0] ^ write_pointer_next[3:1];
    end

  // Send the Gray code's top bit from the pointer's own flop, because the two are equal.
  wire [3:0] write_code = {write_pointer[3], write_gray};
  wire [3:0] read_code = {read_pointer[3], read_gray};

  // bring the read pointer over
  wire [3:0] read_gray_in_hist;
  wire [3:0] read_pointer_in_hist;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_read_sync
      sync_cell u_sync (
        .clk(clk_hist),
        .rst_n(write_rst_n),
        .d(read_code[bit_index]),
        .q(read_gray_in_hist[bit_index])
      );
    end
  endgenerate

  assign read_pointer_in_hist[3] = read_gray_in_hist[3];
  assign read_pointer_in_hist[2] = read_pointer_in_hist[3] ^ read_gray_in_hist[2];
  assign read_pointer_in_hist[1] = read_pointer_in_hist[2] ^ read_gray_in_hist[1];
  assign read_pointer_in_hist[0] = read_pointer_in_hist[1] ^ read_gray_in_hist[0];

  // Count the beat taken at this edge and the one in the input register, and keep room for two more.
  // Let the beat taken at this edge choose between two bounds, so that hist_valid reaches the enable of
  // u_write_gate through a few gates and no adder. A count of 15 wraps to 0 with that beat, as in the sum.
  wire [3:0] occupancy_held = write_pointer_next - read_pointer_in_hist;
  wire room_held = occupancy_held <= DEPTH - 2;
  wire room_taken = (occupancy_held <= DEPTH - 3) | (occupancy_held == 4'd15);

  assign ready_next = ~write_clear & (accept ? room_taken : room_held);

  always @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n)
      hist_ready <= 1'b0;
    else
      hist_ready <= ready_next;

  // bring the write pointer over
  wire [3:0] write_gray_in_core;
  wire [3:0] write_pointer_in_core;

  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_sync
      sync_cell u_sync (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .d(write_code[bit_index]),
        .q(write_gray_in_core[bit_index])
      );
    end
  endgenerate

  assign write_pointer_in_core[3] = write_gray_in_core[3];
  assign write_pointer_in_core[2] = write_pointer_in_core[3] ^ write_gray_in_core[2];
  assign write_pointer_in_core[1] = write_pointer_in_core[2] ^ write_gray_in_core[1];
  assign write_pointer_in_core[0] = write_pointer_in_core[1] ^ write_gray_in_core[0];

  // clock the core side only while beats wait or the handshake runs
  wire fifo_filled = write_pointer_in_core != read_pointer;
  wire read_clk;

  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(read_clear | fifo_filled | beat_valid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // step the core side of the handshake
  // Raise a request only once the last answer has fallen, and drop it on the answer.
  always @(posedge read_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      flush_request <= 1'b1;
      read_running <= 1'b0;
    end else if (flush_request) begin
      if (done_in_core)
        flush_request <= 1'b0;
    end else if (done_in_core || fresh_in_core) begin
      if (!done_in_core)
        flush_request <= 1'b1;
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
    end

  // load the output register
  // A builder reset moves the write pointer and raises hist_fresh together, and the two may cross a
  // core edge apart. A beat loaded in that cycle is never taken, since link_reset rises with
  // fresh_in_core, and the clear removes it at the next edge.
  wire load = fifo_filled & (~beat_valid | beat_take);
  wire [3:0] read_pointer_next = read_pointer + {3'b000, load};

  always @(posedge read_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 3'd0;
      beat_valid <= 1'b0;
    end else if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 3'd0;
      beat_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next[2:0] ^ read_pointer_next[3:1];
      if (load)
        beat_valid <= 1'b1;
      else if (beat_take)
        beat_valid <= 1'b0;
    end

  always @(posedge read_clk)
    if (load)
      beat_data <= storage[read_pointer[2:0]];

  // check the FIFO never overflows
  always @(posedge clk_hist)
    if (write_rst_n && !write_clear)
      assert (!(input_valid && (write_pointer - read_pointer_in_hist) == DEPTH));

endmodule
