// Three-point fit and records

module fit_unit (
  input clk,
  input rst_n,
  input scan_en,
  input list_active,
  input list_final,
  input [2:0] list_count,
  input list_overflow,
  input [3:0] amplitude_ready,
  input [4*10-1:0] list_cells,
  input [4*72-1:0] list_outputs,
  input [4*16-1:0] list_amplitudes,
  input [4*9-1:0] list_offsets,
  input [3:0] list_refit,
  input [3:0] list_channel,
  input [7:0] list_sequence,
  input [21:0] list_photons,
  input list_saturated,
  input [1:0] list_template,
  output fit_done,
  output reg walk_read,
  output reg [9:0] walk_address,
  input [7:0] walk_data,
  input record_full,
  output record_push,
  output [63:0] record_data,
  output summary
);

  localparam IDLE = 4'd0;
  localparam LOAD = 4'd1;
  localparam SPLIT = 4'd2;
  localparam DENOMINATOR = 4'd3;
  localparam WIDTH = 4'd4;
  localparam POSITION = 4'd5;
  localparam RANGE = 4'd6;
  localparam PUSH = 4'd7;
  localparam SUMMARY = 4'd8;

  reg [3:0] state;
  reg [2:0] fit_index;

  // entry under fit
  reg [9:0] peak_cell;
  reg [23:0] below;
  reg [23:0] centre;
  reg [23:0] above;
  reg [11:0] intensity;
  reg refit;
  reg [23:0] rise;
  reg [23:0] fall;
  reg [24:0] denominator;
  reg [8:0] offset;
  reg [7:0] width;
  reg [17:0] position;
  reg [17:0] range;
  reg [7:0] walk_value;
  reg walk_pending;

  wire entry_ready = ~fit_index[2] & (fit_index < list_count) & amplitude_ready[fit_index[1:0]];

  wire unit_clk;

  // clock the unit only while a list is open
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | list_active | (state != IDLE) | walk_read | walk_pending),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // divide for the width
  // The offset comes with the entry, since the subtraction loop divides for it before the subtraction.
  reg divide_start;
  wire divide_done;
  wire [7:0] quotient;
  wire quotient_saturated;

  seq_divider #(
    .WIDTH(25)
  ) u_divider (
    .clk(unit_clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend_high({5'd0, centre[23:4]}),
    .dividend_low(centre[3:0]),
    .divisor(denominator),
    .done(divide_done),
    .quotient(quotient),
    .saturated(quotient_saturated)
  );

  // push records when the FIFO has room
  assign record_push = ((state == PUSH) | (state == SUMMARY)) & ~record_full;
  assign summary = (state == SUMMARY) & ~record_full;
  assign fit_done = summary;

  assign record_data = (state == SUMMARY) ?
    {2'b10, list_channel, list_sequence, list_count, list_overflow, list_saturated, list_template, list_photons, 21'd0} :
    {2'b01, list_channel, list_sequence, fit_index[1:0], refit, range, intensity, width, 9'd0};

  // step through the entries
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      fit_index <= 3'd0;
      divide_start <= 1'b0;
      walk_read <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      walk_read <= 1'b0;
      walk_pending <= walk_read;
      case (state)
        IDLE: begin
          if (list_active) begin
            if (entry_ready)
              state <= LOAD;
            else if (list_final && fit_index == list_count)
              state <= SUMMARY;
          end
        end
        LOAD: begin
          state <= SPLIT;
        end
        SPLIT: begin
          walk_read <= 1'b1;
          state <= DENOMINATOR;
        end
        DENOMINATOR: begin
          divide_start <= 1'b1;
          state <= WIDTH;
        end
        WIDTH: begin
          if (divide_done)
            state <= POSITION;
        end
        POSITION: begin
          state <= RANGE;
        end
        RANGE: begin
          state <= PUSH;
        end
        PUSH: begin
          if (!record_full) begin
            fit_index <= fit_index + 3'd1;
            state <= IDLE;
          end
        end
        SUMMARY: begin
          if (!record_full) begin
            fit_index <= 3'd0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end

  // compute one entry
  wire [15:0] amplitude = list_amplitudes[fit_index[1:0]*16 +: 16];
  wire [71:0] outputs = list_outputs[fit_index[1:0]*72 +: 72];
  wire [18:0] position_sum = {1'b0, peak_cell, 8'd0} + {{10{offset[8]}}, offset};

  always @(posedge unit_clk) begin
    if (state == LOAD) begin
      peak_cell <= list_cells[fit_index[1:0]*10 +: 10];
      below <= outputs[23:0];
      centre <= outputs[47:24];
      above <= outputs[71:48];
      refit <= list_refit[fit_index[1:0]];
      offset <= list_offsets[fit_index[1:0]*9 +: 9];
      intensity <= (amplitude[15:12] != 4'd0) ? 12'hfff : amplitude[11:0];
    end

    if (state == SPLIT) begin
      rise <= centre - below;
      fall <= centre - above;
      walk_address <= intensity[11:2];
    end

    if (state == DENOMINATOR)
      denominator <= {1'b0, rise} + {1'b0, fall};

    if (walk_pending)
      walk_value <= walk_data;

    if (state == WIDTH && divide_done)
      width <= quotient_saturated ? 8'hff : quotient;

    if (state == POSITION)
      position <= position_sum[18] ? 18'd0 : position_sum[17:0];

    if (state == RANGE)
      range <= (position > {10'd0, walk_value}) ? position - {10'd0, walk_value} : 18'd0;
  end

endmodule
