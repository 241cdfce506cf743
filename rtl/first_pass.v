// First pass word issue

module first_pass #(
  parameter TAPS = 8,
  parameter GUARD = 3
) (
  input clk,
  input rst_n,
  input scan_en,
  input queue_valid,
  input handoff_full,
  input window_claim,
  output reg pass_start,
  output reg issue,
  output reg [9:0] index,
  output reg first,
  output reg last
);

  localparam HALF = TAPS / 2;
  localparam DECISION_LAG = (GUARD + TAPS - HALF + 8) / 2;
  localparam [9:0] LAST_WORD = 511 + DECISION_LAG;

  localparam IDLE = 2'd0;
  localparam RUN = 2'd1;
  localparam WAIT_LIST = 2'd2;

  reg [1:0] state;
  reg [9:0] next_index;

  wire issue_next = (state == RUN) & ~window_claim;

  wire unit_clk;

  // clock the unit only during a pass
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | (state != IDLE) | queue_valid | issue | pass_start),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // start a pass once the last list has been taken
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      next_index <= 10'd0;
      pass_start <= 1'b0;
      issue <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      issue <= issue_next;
      case (state)
        IDLE: begin
          if (queue_valid & ~handoff_full) begin
            pass_start <= 1'b1;
            next_index <= 10'd0;
            state <= RUN;
          end
        end
        RUN: begin
          if (issue_next) begin
            next_index <= next_index + 10'd1;
            if (next_index == LAST_WORD)
              state <= WAIT_LIST;
          end
        end
        WAIT_LIST: begin
          if (handoff_full)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end

  // issue the next word
  always @(posedge unit_clk)
    if (issue_next) begin
      index <= next_index;
      first <= next_index == 10'd0;
      last <= next_index == LAST_WORD;
    end

endmodule
