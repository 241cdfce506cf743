// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 40.0;
  localparam real STROBE_LEAD_NS = 2.0;
  localparam int DEFAULT_MARGIN = 256;
  localparam int PROGRESS_CYCLES = 250;
  localparam int REPORT_LIMIT = 4;
  localparam int SEARCH_SPAN = 8;

  // Design under test
  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire hist_ready;
  wire rec_valid;
  wire [63:0] rec_data;
  wire [3:0] irq;

  rainfall_hdp dut (
    .clk_core(shift_clock),
    .clk_hist(shift_clock),
    .rst_core_n(1'b1),
    .rst_hist_n(1'b1),
    .hist_valid(1'b0),
    .hist_data(32'd0),
    .hist_ready(hist_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(1'b0),
    .irq(irq),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock on both clock pins
  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  int length [CHAINS];
  int longest;
  int margin;
  int cycles;
  int seed;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Count the wrong bits of one chain at a given delay
  function automatic int wrong_bits(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - delay][chain])
        count++;
    end
    return count;
  endfunction

  initial begin
    bit ready;
    bit passed;

    // Read the chain lengths
    ready = 1'b1;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      void'($value$plusargs($sformatf("chain%0d_length=%%d", k), length[k]));
      if (length[k] < 1) begin
        $display("ERROR: no length for chain %0d, give +chain%0d_length=N", k, k);
        ready = 1'b0;
      end
      if (length[k] > longest)
        longest = length[k];
    end

    // Size the run
    margin = DEFAULT_MARGIN;
    void'($value$plusargs("margin=%d", margin));
    if (margin < 1) begin
      $display("ERROR: the margin must be at least one cycle, not %0d", margin);
      ready = 1'b0;
    end
    if (!ready) begin
      $display("SCAN FAIL");
      $finish;
    end
    cycles = longest + margin;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sent = new[cycles];
    seen = new[cycles];
    $display("Shifting %0d cycles at %0.1f ns into %0d chains, longest %0d, seed %0d",
             cycles, PERIOD_NS, CHAINS, longest, seed);

    // Shift
    // A bit sent on the falling edge of cycle n is due at the strobe of cycle n + length, just before
    // the rising edge that ends that cycle.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      #(PERIOD_NS / 2 - STROBE_LEAD_NS);
      seen[cycle] = scan_out;
      if (cycle % PROGRESS_CYCLES == PROGRESS_CYCLES - 1)
        $display("cycle %0d of %0d at %0t", cycle + 1, cycles, $time);
    end

    // Check each chain
    passed = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int unknown;
      int reported;
      wrong = 0;
      unknown = 0;
      reported = 0;
      for (int cycle = length[k]; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[cycle - length[k]][k];
        if ($isunknown(seen[cycle][k]))
          unknown++;
        else if (seen[cycle][k] !== expected)
          wrong++;
        if (seen[cycle][k] !== expected && reported < REPORT_LIMIT) begin
          $display("  chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, seen[cycle][k], expected);
          reported++;
        end
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown, %s",
               k, length[k], cycles - length[k], wrong, unknown, (wrong + unknown == 0) ? "PASS" : "FAIL");
      if (wrong + unknown != 0) begin
        passed = 1'b0;

        // Look for the delay that the chain does show
        for (int delay = length[k] - SEARCH_SPAN; delay <= length[k] + SEARCH_SPAN; delay++) begin
          if (delay >= 1 && delay < cycles && wrong_bits(k, delay) == 0)
            $display("  chain %0d shifts as a chain of %0d registers", k, delay);
        end
      end
    end

    if (passed)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
