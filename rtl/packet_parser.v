// Link packet parser

module packet_parser (
  input clk,
  input rst_n,
  input scan_en,
  input link_reset,
  input hold,
  input beat_valid,
  input [31:0] beat_data,
  output beat_take,
  input fill_ready,
  output reg fill_start,
  output [3:0] fill_channel,
  output [7:0] fill_sequence,
  output reg fill_valid,
  output reg [8:0] fill_index,
  output [23:0] fill_bins,
  output reg fill_abort,
  output config_request,
  output reg config_write,
  output reg [11:0] config_address,
  output [23:0] config_value,
  output [3:0] config_channel,
  output [7:0] config_sequence,
  input config_done,
  output reg packet_error
);

  localparam HUNT = 3'd0;
  localparam IDLE = 3'd1;
  localparam HISTOGRAM = 3'd2;
  localparam CONFIG_DATA = 3'd3;
  localparam CONFIG_HOLD = 3'd4;

  localparam KIND_HISTOGRAM = 2'd0;
  localparam KIND_WRITE = 2'd1;
  localparam KIND_READ = 2'd2;

  reg [2:0] state;
  reg [8:0] beat_count;
  reg hunt_after_hold;

  // decode the beat
  wire header = beat_data[31];
  wire [1:0] kind = beat_data[30:29];
  wire waiting_for_header = (state == HUNT) | (state == IDLE);
  wire histogram_header = header & (kind == KIND_HISTOGRAM);

  // Leave a header that ends a packet early in the FIFO. It starts the next packet.
  assign beat_take = beat_valid & ~hold & ~link_reset & (
    (waiting_for_header & (~histogram_header | fill_ready)) |
    (state == HISTOGRAM & ~header) |
    (state == CONFIG_DATA & ~header));

  assign config_request = state == CONFIG_HOLD;

  wire unit_clk;

  // clock the parser only with work
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | beat_valid | link_reset | config_done | fill_start | fill_valid | fill_abort | packet_error),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // step the framing state
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      state <= HUNT;
      beat_count <= 9'd0;
      fill_start <= 1'b0;
      fill_valid <= 1'b0;
      fill_abort <= 1'b0;
      packet_error <= 1'b0;
      hunt_after_hold <= 1'b0;
    end else begin
      fill_start <= 1'b0;
      fill_valid <= 1'b0;
      fill_abort <= 1'b0;
      packet_error <= 1'b0;

      // A packet that has arrived whole is applied once through a link reset, and the hunt follows it.
      if (link_reset) begin
        if (state == HISTOGRAM)
          fill_abort <= 1'b1;
        if (state != CONFIG_HOLD)
          state <= HUNT;
        else if (config_done) begin
          hunt_after_hold <= 1'b0;
          state <= HUNT;
        end else
          hunt_after_hold <= 1'b1;
      end else begin
        case (state)
          HUNT,
          IDLE: begin
            if (beat_take) begin
              if (header) begin
                case (kind)
                  KIND_HISTOGRAM: begin
                    fill_start <= 1'b1;
                    beat_count <= 9'd0;
                    state <= HISTOGRAM;
                  end
                  KIND_WRITE: begin
                    state <= CONFIG_DATA;
                  end
                  KIND_READ: begin
                    state <= CONFIG_HOLD;
                  end
                  default: begin
                    packet_error <= 1'b1;
                    state <= HUNT;
                  end
                endcase
              end else if (state == IDLE) begin
                packet_error <= 1'b1;
                state <= HUNT;
              end
            end
          end

          HISTOGRAM: begin
            if (beat_valid & header & ~hold) begin
              fill_abort <= 1'b1;
              packet_error <= 1'b1;
              state <= IDLE;
            end else if (beat_take) begin
              fill_valid <= 1'b1;
              beat_count <= beat_count + 9'd1;
              if (beat_count == 9'd511)
                state <= IDLE;
            end
          end

          CONFIG_DATA: begin
            if (beat_valid & header & ~hold) begin
              packet_error <= 1'b1;
              state <= IDLE;
            end else if (beat_take) begin
              state <= CONFIG_HOLD;
            end
          end

          CONFIG_HOLD: begin
            if (config_done) begin
              hunt_after_hold <= 1'b0;
              state <= hunt_after_hold ? HUNT : IDLE;
            end
          end

          default: begin
            state <= HUNT;
          end
        endcase
      end
    end

  // latch packet fields
  reg [3:0] channel;
  reg [7:0] sequence_number;
  reg [23:0] value;

  always @(posedge unit_clk) begin
    if (beat_take & header) begin
      channel <= beat_data[28:25];
      sequence_number <= beat_data[24:17];
      config_address <= beat_data[11:0];
      config_write <= kind == KIND_WRITE;
    end
    if (beat_take & ~header) begin
      fill_index <= beat_count;
      value <= beat_data[23:0];
    end
  end

  assign fill_channel = channel;
  assign fill_sequence = sequence_number;
  assign fill_bins = value;
  assign config_channel = channel;
  assign config_sequence = sequence_number;
  assign config_value = value;

endmodule
