// Configuration registers

module config_regs #(
  parameter TAPS = 8,
  parameter GUARD = 3
) (
  input clk,
  input rst_n,
  input scan_en,
  input request,
  input request_write,
  input [11:0] request_address,
  input [23:0] request_value,
  input [3:0] request_channel,
  input [7:0] request_sequence,
  output request_done,
  input histogram_accepted,
  input summary,
  input [63:0] summary_record,
  input packet_error,
  input record_full,
  output echo_push,
  output [63:0] echo_record,
  output reg clear_busy,
  input fit_walk_read,
  input [9:0] fit_walk_address,
  output walk_read_enable,
  output [9:0] walk_read_address,
  input [7:0] walk_read_data,
  output reg walk_write_enable,
  output reg [9:0] walk_write_address,
  output reg [7:0] walk_write_data,
  output reg [4*TAPS*8-1:0] coefficients,
  output template_write,
  output reg [3:0] cfar_rank,
  output reg [7:0] cfar_scale,
  output reg [23:0] min_level,
  output reg [3*22-1:0] rate_thresholds,
  output reg [4*20-1:0] gains,
  output reg [3:0] irq
);

  // Block revision, major release in the high nibble and minor in the low one. Each bit comes
  // from a tie cell of its own, so that a minor revision moves one connection a changed bit.
  localparam [7:0] REVISION = 8'h30;

  // The reset gain matches the flat reset template: 2^24 / (T * 16^2)
  localparam [19:0] RESET_GAIN = 65536 / TAPS;

  // The reset floor is the flat template's output over 96 photons a bin, which clears the
  // background at the histogram's ends, where the reference cells outside it read 0
  localparam [23:0] RESET_MIN_LEVEL = 1536 * TAPS;

  localparam IDLE = 3'd0;
  localparam APPLY = 3'd1;
  localparam WALK_LATCH = 3'd2;
  localparam WALK_CAPTURE = 3'd3;
  localparam ECHO = 3'd4;

  reg [2:0] state;
  reg [3:0] in_flight;
  reg [9:0] clear_address;
  reg [3:0] column_last;
  reg [3:0] irq_enable;
  reg [3:0] irq_status;
  reg walk_read;
  reg echo_error;
  reg [7:0] echo_value;

  // tie the revision bits
  wire [7:0] revision;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_revision
      tie_cell #(.VALUE(REVISION[bit_index])) u_revision (
        .value(revision[bit_index])
      );
    end
  endgenerate

  // decode the address
  wire [1:0] template_index = request_address[5:4];
  wire [3:0] tap = request_address[3:0];
  wire is_template = request_address[11:6] == 6'd0;
  wire is_rank = request_address == 12'h040;
  wire is_scale = request_address == 12'h041;
  wire is_min_level = request_address == 12'h042;
  wire is_rate = (request_address[11:2] == 10'h011) & (request_address[1:0] != 2'd3);
  wire is_gain = request_address[11:2] == 10'h012;
  wire is_column_last = request_address == 12'h04c;
  wire is_irq_enable = request_address == 12'h050;
  wire is_irq_status = request_address == 12'h051;
  wire is_info = request_address == 12'h052;
  wire is_walk = request_address[11:10] == 2'b01;
  wire mapped = is_template | is_rank | is_scale | is_min_level | is_rate | is_gain |
                is_column_last | is_irq_enable | is_irq_status | is_info | is_walk;

  wire apply = state == APPLY;
  wire write_now = apply & request_write;
  wire request_taken = request & (in_flight == 4'd0) & ~clear_busy;

  // clock the state, interrupt and walk clear registers only around events
  // Keep this gate apart from u_gate, whose registers change only at a write. Count a request only once it
  // can be taken, because one that waits for the histograms ahead of it changes nothing. Run the clock in
  // reset too, since a simulator applies the asynchronous reset only at an edge.
  wire event_clk;
  wire event_enable = ~rst_n | (state != IDLE) | request_taken | clear_busy | walk_write_enable | histogram_accepted |
                      summary | packet_error | (irq != (irq_status & irq_enable));

  clock_gate u_event_gate (
    .clk(clk),
    .enable(event_enable),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  // set interrupt status from events
  wire [3:0] events = {
    summary & summary_record[45],
    summary & summary_record[46],
    packet_error,
    summary & (summary_record[61:58] == column_last)
  };
  wire [3:0] cleared = (write_now & is_irq_status) ? request_value[3:0] : 4'd0;
  wire [3:0] irq_status_next = (irq_status & ~cleared) | events;
  wire [3:0] irq_next = irq_status & irq_enable;

  always @(posedge event_clk or negedge rst_n)
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq <= 4'd0;
    end else begin
      irq_status <= irq_status_next;
      irq <= irq_next;
    end

  // count histograms ahead of a configuration packet
  wire [3:0] in_flight_next = in_flight + {3'd0, histogram_accepted} - {3'd0, summary};

  always @(posedge event_clk or negedge rst_n)
    if (!rst_n)
      in_flight <= 4'd0;
    else
      in_flight <= in_flight_next;

  // clear the walk table after reset
  wire clear_busy_next = clear_busy & (clear_address != 10'd1023);
  wire [9:0] clear_address_next = clear_busy ? clear_address + 10'd1 : clear_address;
  wire walk_write_enable_next = clear_busy | (write_now & is_walk);

  always @(posedge event_clk or negedge rst_n)
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_address <= 10'd0;
      walk_write_enable <= 1'b0;
    end else begin
      clear_busy <= clear_busy_next;
      clear_address <= clear_address_next;
      walk_write_enable <= walk_write_enable_next;
    end

  always @(posedge clk)
    if (clear_busy) begin
      walk_write_address <= clear_address;
      walk_write_data <= 8'd0;
    end else if (write_now & is_walk) begin
      walk_write_address <= request_address[9:0];
      walk_write_data <= request_value[7:0];
    end

  // share the walk read port with the fit
  assign walk_read_enable = walk_read | fit_walk_read;
  assign walk_read_address = walk_read ? request_address[9:0] : fit_walk_address;

  // apply a packet once no histogram is ahead of it
  reg [2:0] state_next;
  reg walk_read_next;

  always @(*) begin
    state_next = state;
    walk_read_next = 1'b0;
    case (state)
      IDLE: begin
        if (request_taken)
          state_next = APPLY;
      end
      APPLY: begin
        if (is_walk && !request_write) begin
          walk_read_next = 1'b1;
          state_next = WALK_LATCH;
        end else begin
          state_next = ECHO;
        end
      end
      WALK_LATCH: begin
        state_next = WALK_CAPTURE;
      end
      WALK_CAPTURE: begin
        state_next = ECHO;
      end
      ECHO: begin
        if (!record_full)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always @(posedge event_clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      walk_read <= 1'b0;
    end else begin
      state <= state_next;
      walk_read <= walk_read_next;
    end

  wire file_clk;

  // clock the register file only when a packet is applied
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | write_now),
    .scan_en(scan_en),
    .gated_clk(file_clk)
  );

  // mark the cycle whose write lands in the coefficients
  assign template_write = write_now & is_template;

  // Write table entries through constant selects, since a variable part-select on the left is
  // read differently by some tools.
  integer write_template;
  integer write_tap;
  integer write_entry;

  always @(posedge file_clk or negedge rst_n)
    if (!rst_n) begin
      coefficients <= {4*TAPS{8'h10}};
      cfar_rank <= 4'hc;
      cfar_scale <= 8'h20;
      min_level <= RESET_MIN_LEVEL;
      rate_thresholds <= {22'h010000, 22'h004000, 22'h001000};
      gains <= {4{RESET_GAIN}};
      column_last <= 4'hb;
      irq_enable <= 4'hf;
    end else if (write_now) begin
      for (write_template = 0; write_template < 4; write_template = write_template + 1)
        for (write_tap = 0; write_tap < TAPS; write_tap = write_tap + 1)
          if (is_template && template_index == write_template[1:0] && tap == write_tap[3:0])
            coefficients[(write_template * TAPS + write_tap) * 8 +: 8] <= request_value[7:0];
      if (is_rank)
        cfar_rank <= request_value[3:0];
      if (is_scale)
        cfar_scale <= request_value[7:0];
      if (is_min_level)
        min_level <= request_value;
      for (write_entry = 0; write_entry < 3; write_entry = write_entry + 1)
        if (is_rate && request_address[1:0] == write_entry[1:0])
          rate_thresholds[write_entry * 22 +: 22] <= request_value[21:0];
      for (write_entry = 0; write_entry < 4; write_entry = write_entry + 1)
        if (is_gain && request_address[1:0] == write_entry[1:0])
          gains[write_entry * 20 +: 20] <= request_value[19:0];
      if (is_column_last)
        column_last <= request_value[3:0];
      if (is_irq_enable)
        irq_enable <= request_value[3:0];
    end

  // read back the value after the access
  reg [7:0] tap_value;
  reg [21:0] rate_value;
  integer template_choice;
  integer tap_choice;

  always @(*) begin
    tap_value = 8'd0;
    for (template_choice = 0; template_choice < 4; template_choice = template_choice + 1)
      for (tap_choice = 0; tap_choice < TAPS; tap_choice = tap_choice + 1)
        if (template_index == template_choice[1:0] && tap == tap_choice[3:0])
          tap_value = coefficients[(template_choice * TAPS + tap_choice) * 8 +: 8];
  end

  always @(*)
    case (request_address[1:0])
      2'd0: rate_value = rate_thresholds[21:0];
      2'd1: rate_value = rate_thresholds[43:22];
      default: rate_value = rate_thresholds[65:44];
    endcase

  reg [23:0] read_value;

  always @(*) begin
    read_value = 24'd0;
    if (is_template)
      read_value = {16'd0, tap_value};
    if (is_rank)
      read_value = {20'd0, cfar_rank};
    if (is_scale)
      read_value = {16'd0, cfar_scale};
    if (is_min_level)
      read_value = min_level;
    if (is_rate)
      read_value = {2'd0, rate_value};
    if (is_gain)
      read_value = {4'd0, gains[request_address[1:0]*20 +: 20]};
    if (is_column_last)
      read_value = {20'd0, column_last};
    if (is_irq_enable)
      read_value = {20'd0, irq_enable};
    if (is_irq_status)
      read_value = {20'd0, irq_status};
    if (is_info)
      read_value = {revision, TAPS[7:0], GUARD[7:0]};
  end

  // hold the walk value for the echo
  wire echo_error_next = apply ? ~mapped : echo_error;

  always @(posedge event_clk)
    echo_error <= echo_error_next;

  always @(posedge clk) begin
    if (state == APPLY)
      echo_value <= request_value[7:0];
    if (state == WALK_CAPTURE)
      echo_value <= walk_read_data;
  end

  // Read the registers back in ECHO, a cycle after the write, because a status clear lands at that edge.
  wire [23:0] echo_field = echo_error ? 24'd0 : (is_walk ? {16'd0, echo_value} : read_value);

  assign echo_push = (state == ECHO) & ~record_full;
  assign request_done = echo_push;
  assign echo_record = {2'b11, request_channel, request_sequence, request_write, echo_error,
                        request_address, echo_field, 12'd0};

  // check the walk read port is never shared
  always @(posedge clk)
    if (rst_n)
      assert (!(walk_read && fit_walk_read));

  // check that no event register would change while event_clk is stopped
  always @(posedge clk)
    if (rst_n && !event_enable)
      assert ({irq_status, irq, in_flight, clear_busy, clear_address, walk_write_enable, state, walk_read, echo_error}
              === {irq_status_next, irq_next, in_flight_next, clear_busy_next, clear_address_next,
                  walk_write_enable_next, state_next, walk_read_next, echo_error_next});

endmodule
