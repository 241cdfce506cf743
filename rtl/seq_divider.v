// Sequential restoring divider

module seq_divider #(
  parameter WIDTH = 25
) (
  input clk,
  input rst_n,
  input start,
  input [WIDTH-1:0] dividend_high,
  input [3:0] dividend_low,
  input [WIDTH-1:0] divisor,
  output reg done,
  output reg [7:0] quotient,
  output reg saturated
);

  reg busy;
  reg [3:0] count;
  reg [WIDTH-1:0] remainder;
  reg [3:0] low_bits;
  reg [WIDTH-1:0] divisor_held;

  // Shift in the four given low dividend bits, then zeros.
  wire [WIDTH:0] trial = {remainder, low_bits[3]};
  wire [WIDTH+1:0] difference = {1'b0, trial} - {2'b00, divisor_held};
  wire fits = ~difference[WIDTH+1];

  // step the division
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd7) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

  always @(posedge clk)
    if (start) begin
      remainder <= dividend_high;
      low_bits <= dividend_low;
      divisor_held <= divisor;
      saturated <= dividend_high >= divisor;
    end else if (busy) begin
      remainder <= fits ? difference[WIDTH-1:0] : trial[WIDTH-1:0];
      low_bits <= {low_bits[2:0], 1'b0};
      quotient <= {quotient[6:0], fits};
    end

endmodule
