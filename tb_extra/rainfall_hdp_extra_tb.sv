// Rainfall-HDP second testbench

`timescale 1ns / 1ps

module rainfall_hdp_extra_tb;

  // Memory sizes and limits
  localparam int BEAT_CAPACITY = 16384;
  localparam int RECORD_CAPACITY = 4096;
  localparam int PACKET_CAPACITY = 1024;
  localparam int MALFORMED_CAPACITY = 64;
  localparam int SEGMENT_CAPACITY = 4;
  localparam int DRAIN_CYCLES = 2500;
  localparam int STALL_CYCLES = 20000;
  localparam int RUN_CYCLES = 400000;
  localparam int WALK_CLEAR_CYCLES = 1024;
  localparam int SCAN_MARGIN_CYCLES = 64;
  localparam int CUT_BEATS = 200;
  localparam int HOLD_CYCLES = 10000;
  localparam int NEVER = 1 << 30;

  // Builder and core reset runs
  localparam int HIST_RESET_CYCLES = 4;
  localparam int FILL_ECHOES = 9;
  localparam int SETTLE_CYCLES = 100;
  localparam int LATE_BEAT_CYCLES = 3000;
  localparam int PORT_RELEASE_CYCLES = 200;
  localparam int ECHO_GAP_CYCLES = 24;
  localparam int ECHO_WAIT_CYCLES = 500;
  localparam int HISTOGRAM_BEATS = 513;
  localparam int CUT_FIRST_BEATS = 40;
  localparam int CUT_STEP_BEATS = 37;
  localparam int ECHO_DELAYS = 13;
  localparam int RESET_PHASES = 10;
  localparam int IDLE_PULSES = 6;
  localparam int CORE_PULSES = 4;
  localparam int TWICE_STEPS = 6;
  localparam int TWICE_WRITES = 4;
  localparam int TWICE_STEP_BEATS = 2 * TWICE_WRITES + 1 + HISTOGRAM_BEATS;
  localparam int HISTOGRAM_WAIT_CYCLES = 5000;
  localparam real SLOW_FACTOR = 3.0;
  localparam real FIRST_PULSE_NS = 40.0;
  localparam int ANSWER_EDGES = 4;

  // Parser states
  localparam int HUNTING = 0;
  localparam int IDLE = 1;
  localparam int IN_HISTOGRAM = 2;
  localparam int IN_WRITE = 3;

  // Packet kinds, with the core reset as a packet of its own in the packet order
  localparam int KIND_HISTOGRAM = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_RESET = 4;

  // Record types
  localparam logic [1:0] TYPE_RETURN = 2'd1;
  localparam logic [1:0] TYPE_SUMMARY = 2'd2;
  localparam logic [1:0] TYPE_ECHO = 2'd3;

  // Registers
  localparam logic [11:0] ADDRESS_COLUMN_LAST = 12'h04C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h050;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h051;
  localparam logic [11:0] ADDRESS_INFO = 12'h052;
  localparam logic [7:0] REVISION = 8'h30;
  localparam logic [7:0] RESET_TEMPLATE = 8'h10;

  // Design under test
  logic clk_core = 1'b0;
  logic clk_hist = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_hist_n = 1'b1;
  logic hist_valid = 1'b0;
  logic [31:0] hist_data = 32'h0;
  logic hist_ready;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready = 1'b0;
  logic [3:0] irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'h0;
  logic [8:0] scan_out;

  rainfall_hdp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_hist   (clk_hist),
    .rst_hist_n (rst_hist_n),
    .hist_valid (hist_valid),
    .hist_data  (hist_data),
    .hist_ready (hist_ready),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .irq        (irq),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name;
  string cases_dir;
  logic cases_given = 1'b0;
  real core_period = 10.2;
  real hist_period = 10.0;
  logic [31:0] random_state = 32'h1234_5679;

  // Clocks and counters
  realtime core_rise_time = -1.0;
  realtime hist_rise_time = -1.0;
  realtime reset_assert_time = -1.0;
  int core_cycle = 0;
  int last_progress_cycle = 0;
  logic checks_armed = 1'b0;

  // Case memories
  logic [32:0] beat_file [0:BEAT_CAPACITY];
  logic [64:0] record_file [0:RECORD_CAPACITY];
  logic [31:0] beat_memory [0:BEAT_CAPACITY - 1];
  logic [63:0] expected_records [0:RECORD_CAPACITY - 1];
  string segment_name [0:SEGMENT_CAPACITY - 1];
  int segment_first [0:SEGMENT_CAPACITY - 1];
  int segment_total = 0;
  int beat_total = 0;
  int expected_total = 0;

  // Link source
  int source_next = 0;
  int source_end = 0;
  logic source_hold = 1'b0;
  int held_beat_reported = -1;
  int histograms_sent = 0;
  realtime last_transfer_time = 0.0;
  int parser_beats = 0;

  // Link samples
  logic sampled_hist_valid = 1'b0;
  logic sampled_hist_ready = 1'b0;
  logic hist_sample_clean = 1'b0;
  logic hist_reset_since_sample = 1'b0;
  logic hist_release_pending = 1'b0;

  // Packet plan, made from the beats before they are sent
  int plan_state = IDLE;
  int plan_data_beats = 0;
  logic [31:0] plan_header = 32'h0;
  int packets_planned = 0;
  int malformed_planned = 0;
  int last_status_access = 0;
  int packet_kind [0:PACKET_CAPACITY];
  logic [11:0] packet_address [0:PACKET_CAPACITY];
  logic [23:0] packet_data [0:PACKET_CAPACITY];
  int packet_record [0:PACKET_CAPACITY];
  int malformed_before [0:MALFORMED_CAPACITY - 1];
  int malformed_beat [0:MALFORMED_CAPACITY - 1];
  int malformed_waits_for [0:MALFORMED_CAPACITY - 1];
  int beat_packets_after [0:BEAT_CAPACITY - 1];
  int beat_malformed_after [0:BEAT_CAPACITY - 1];
  int beat_wait_record [0:BEAT_CAPACITY - 1];
  int record_packet [0:RECORD_CAPACITY - 1];

  // Interrupt state after each packet: status bits 0, 2 and 3, the enables, the packet errors
  // cleared by then and the packet errors that must have been dropped by then
  logic [3:0] after_status [0:PACKET_CAPACITY];
  logic [3:0] after_enable [0:PACKET_CAPACITY];
  int after_cleared [0:PACKET_CAPACITY];
  int after_dropped [0:PACKET_CAPACITY];

  // Interrupt tracking
  logic tracking = 1'b0;
  int packets_shown = 0;
  int packets_taken = 0;
  int malformed_taken = 0;
  int earliest_packet [0:MALFORMED_CAPACITY];
  logic [3:0] irq_before = 4'h0;

  // Record samples
  logic sampled_rec_valid = 1'b0;
  logic sampled_rec_ready = 1'b0;
  logic [63:0] sampled_rec_data = 64'h0;
  logic core_sample_clean = 1'b0;
  logic core_reset_since_sample = 1'b0;
  int no_record_until = 0;
  string no_record_reason = "";
  int records_checked = 0;
  int histograms_reported = 0;
  logic info_probe_pending = 1'b0;
  int known_taps = 0;
  int known_guard = -1;

  // Record port hold
  int hold_record = -1;
  logic holding = 1'b0;
  logic hold_done = 1'b0;
  int hold_start = 0;
  logic [3:0] hold_irq = 4'h0;
  logic port_held = 1'b0;

  // Reset timing of echo_once and reset_edges, in ns
  real echo_delay [0:ECHO_DELAYS - 1] = '{42.2, 43.7, 45.2, 46.7, 48.2, 49.7, 51.2, 52.7, 54.2, 55.7, 57.2, 58.7, 59.8};
  real edge_lead [0:RESET_PHASES - 1] = '{0.05, 0.15, 0.3, 0.6, 1.2, 2.5, 4.0, 5.1, 7.0, 9.5};
  real pulse_width [0:RESET_PHASES - 1] = '{0.3, 0.6, 0.9, 1.7, 3.3, 7.1, 10.2, 23.5, 41.0, 55.0};
  real core_pulse_lag [0:CORE_PULSES - 1] = '{0.1, 2.6, 4.6, 9.8};
  real core_pulse_width [0:CORE_PULSES - 1] = '{0.4, 2.9, 12.5, 37.0};
  logic edge_rules = 1'b0;

  // Second pulse of reset_twice, in ns from the core edge that takes the answer to the first flush
  real twice_offset [0:TWICE_STEPS - 1] = '{3.0, 7.5, 11.0, 15.0, 18.5, 22.0};
  real twice_width [0:TWICE_STEPS - 1] = '{2.0, 0.3, 7.5, 1.2, 4.0, 0.6};

  // Report a failure and stop
  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s (core cycle %0d, %t)", reason, core_cycle, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // Draw the next pseudo-random word
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Read the plusargs
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "template_rewrite";
    cases_given = $value$plusargs("cases=%s", cases_dir) != 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.2;
    if (!$value$plusargs("hist_period_ns=%f", hist_period))
      hist_period = 10.0;
    if (core_period < 2.0 || hist_period < 2.0)
      fail($sformatf("clock periods of %0.3f and %0.3f ns are too short for the drive timing", core_period, hist_period));
  endtask

  // Clock generators
  task automatic drive_core_clock();
    forever begin
      #(core_period / 2.0);

`ifdef LINK_PROBES
      // Count the parser's beats just before the edge that takes them
      if (dut.u_link.beat_valid && dut.u_link.beat_take)
        parser_beats++;
`endif
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  // Start the link clock 1.237 ns late, so that its edges drift across the core clock's
  task automatic drive_hist_clock();
    #1.237;
    forever begin
      #(hist_period / 2.0);
      hist_rise_time = $realtime;
      clk_hist = 1'b1;
      #(hist_period / 2.0);
      clk_hist = 1'b0;
    end
  endtask

  // Check that a case file can be opened
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  // Append a case's link beats
  task automatic load_beats(input string name, output int first, output int count);
    string path;
    path = {cases_dir, "/", name, ".beats.hex"};
    require_file(path);
    for (int i = 0; i <= BEAT_CAPACITY; i++)
      beat_file[i] = {1'b1, 32'h0};
    $readmemh(path, beat_file);
    if (beat_file[0][32])
      fail($sformatf("%s holds no beat count", path));
    count = int'(beat_file[0][31:0]);
    if (count < 1 || count > BEAT_CAPACITY - beat_total)
      fail($sformatf("%s gives a beat count of %0d, outside 1 to %0d", path, count, BEAT_CAPACITY - beat_total));
    for (int i = 1; i <= count; i++)
      if (beat_file[i][32])
        fail($sformatf("%s ends after %0d of its %0d beats", path, i - 1, count));
    if (count < BEAT_CAPACITY && !beat_file[count + 1][32])
      fail($sformatf("%s holds more than its %0d beats", path, count));
    first = beat_total;
    for (int i = 1; i <= count; i++) begin
      beat_memory[beat_total] = beat_file[i][31:0];
      beat_wait_record[beat_total] = 0;
      beat_total++;
    end
    $display("loaded %s: %0d beats", path, count);
  endtask

  // Append a case's expected records
  task automatic load_records(input string name, output int count);
    string path;
    path = {cases_dir, "/", name, ".records.hex"};
    require_file(path);
    for (int i = 0; i <= RECORD_CAPACITY; i++)
      record_file[i] = {1'b1, 64'h0};
    $readmemh(path, record_file);
    if (record_file[0][64])
      fail($sformatf("%s holds no record count", path));
    count = int'(record_file[0][31:0]);
    if (record_file[0][63:32] != 32'h0 || count > RECORD_CAPACITY - 1 - expected_total)
      fail($sformatf("%s gives a record count of %0h, beyond the bench's room", path, record_file[0][63:0]));
    for (int i = 1; i <= count; i++)
      if (record_file[i][64])
        fail($sformatf("%s ends after %0d of its %0d records", path, i - 1, count));
    if (!record_file[count + 1][64])
      fail($sformatf("%s holds more than its %0d records", path, count));
    if (segment_total == SEGMENT_CAPACITY)
      fail("too many case segments in one run");
    segment_name[segment_total] = name;
    segment_first[segment_total] = expected_total;
    segment_total++;
    for (int i = 1; i <= count; i++) begin
      expected_records[expected_total] = record_file[i][63:0];
      record_packet[expected_total] = 0;
      expected_total++;
    end
    $display("loaded %s: %0d records", path, count);
  endtask

  // Name a record by its case and position
  function automatic string record_name(input int index);
    int segment;
    segment = 0;
    for (int i = 0; i < segment_total; i++)
      if (index >= segment_first[i])
        segment = i;
    return $sformatf("record %0d (%s entry %0d)", index, segment_name[segment], index - segment_first[segment]);
  endfunction

  // Plan one complete packet
  function automatic void plan_packet(input int kind, input logic [31:0] header, input logic [23:0] data);
    if (packets_planned == PACKET_CAPACITY)
      fail("too many packets in one run");
    packets_planned++;
    packet_kind[packets_planned] = kind;
    packet_address[packets_planned] = header[11:0];
    packet_data[packets_planned] = data;
    packet_record[packets_planned] = -1;
    if ((kind == KIND_WRITE || kind == KIND_READ) && header[11:0] == ADDRESS_IRQ_STATUS)
      last_status_access = packets_planned;
    plan_state = IDLE;
  endfunction

  // Plan a malformed packet, dropped when the beat at index arrives
  function automatic void plan_malformed(input int index);
    if (malformed_planned == MALFORMED_CAPACITY)
      fail("too many malformed packets in one run");
    malformed_before[malformed_planned] = packets_planned;
    malformed_beat[malformed_planned] = index;
    malformed_waits_for[malformed_planned] = last_status_access;
    malformed_planned++;
  endfunction

  // Follow the framing rules over one beat
  function automatic void plan_beat(input int index);
    logic [31:0] beat;
    beat = beat_memory[index];
    if (beat[31]) begin
      if (plan_state == IN_HISTOGRAM || plan_state == IN_WRITE)
        plan_malformed(index);
      plan_header = beat;
      plan_data_beats = 0;
      case (int'(beat[30:29]))
        KIND_HISTOGRAM: plan_state = IN_HISTOGRAM;
        KIND_WRITE: plan_state = IN_WRITE;
        KIND_READ: plan_packet(KIND_READ, beat, 24'h0);
        default: begin
          plan_malformed(index);
          plan_state = HUNTING;
        end
      endcase
    end else begin
      case (plan_state)
        IDLE: begin
          plan_malformed(index);
          plan_state = HUNTING;
        end
        IN_HISTOGRAM: begin
          plan_data_beats++;
          if (plan_data_beats == 512)
            plan_packet(KIND_HISTOGRAM, plan_header, 24'h0);
        end
        IN_WRITE: plan_packet(KIND_WRITE, plan_header, beat[23:0]);
        default: ;
      endcase
    end
    beat_packets_after[index] = packets_planned;
    beat_malformed_after[index] = malformed_planned;
  endfunction

  function automatic void plan_beats(input int first, input int count);
    for (int i = first; i < first + count; i++)
      plan_beat(i);
  endfunction

  // A core reset drops a partial packet without a flag and leaves the parser hunting
  function automatic void plan_core_reset();
    plan_packet(KIND_RESET, 32'h0, 24'h0);
    plan_state = HUNTING;
    last_status_access = 0;
  endfunction

  // A builder reset drops a partial packet without a flag and leaves the parser hunting
  function automatic void plan_hist_reset();
    plan_state = HUNTING;
  endfunction

  // Tie every packet to its summary or echo and work out the interrupt state after it
  function automatic void plan_interrupts();
    logic [3:0] status;
    logic [3:0] enable;
    logic [3:0] column_last;
    int cleared;
    int dropped;
    int next_record;
    logic [63:0] record;
    status = 4'h0;
    enable = 4'hF;
    column_last = 4'hB;
    cleared = 0;
    dropped = 0;
    next_record = 0;
    after_status[0] = status;
    after_enable[0] = enable;
    after_cleared[0] = 0;
    after_dropped[0] = 0;
    for (int k = 1; k <= packets_planned; k++) begin

      // Count the packet errors ahead of this packet on the link
      for (int j = 0; j < malformed_planned; j++)
        if (malformed_before[j] < k && j + 1 > dropped)
          dropped = j + 1;

      // Return to the reset values at a core reset, which also clears the packet errors before it
      if (packet_kind[k] == KIND_RESET) begin
        status = 4'h0;
        enable = 4'hF;
        column_last = 4'hB;
        cleared = dropped;
      end else begin
        while (next_record < expected_total && expected_records[next_record][63:62] == TYPE_RETURN)
          next_record++;
        if (next_record == expected_total)
          fail($sformatf("the case has no summary or echo for packet %0d", k));
        record = expected_records[next_record];
        packet_record[k] = next_record;
        record_packet[next_record] = k;
        next_record++;
        if (packet_kind[k] == KIND_HISTOGRAM) begin
          if (record[63:62] != TYPE_SUMMARY)
            fail($sformatf("packet %0d is a histogram, but %s is not a summary", k, record_name(packet_record[k])));
          if (record[61:58] == column_last)
            status[0] = 1'b1;
          if (record[46])
            status[2] = 1'b1;
          if (record[45])
            status[3] = 1'b1;
        end else begin
          if (record[63:62] != TYPE_ECHO || record[47:36] != packet_address[k] || record[49] != (packet_kind[k] == KIND_WRITE))
            fail($sformatf("packet %0d accesses %03h, but %s does not echo it", k, packet_address[k],
                           record_name(packet_record[k])));
          if (packet_kind[k] == KIND_WRITE && packet_address[k] == ADDRESS_COLUMN_LAST)
            column_last = record[15:12];
          if (packet_kind[k] == KIND_WRITE && packet_address[k] == ADDRESS_IRQ_ENABLE)
            enable = record[15:12];
          if (packet_kind[k] == KIND_WRITE && packet_address[k] == ADDRESS_IRQ_STATUS) begin
            status = status & ~{packet_data[k][3:2], 1'b0, packet_data[k][0]};
            if (packet_data[k][1])
              cleared = dropped;
          end

          // The bench's own account of IRQ_STATUS must agree with the case's echo
          if (packet_address[k] == ADDRESS_IRQ_STATUS
              && record[35:12] != {20'h0, status[3:2], dropped > cleared, status[0]})
            fail($sformatf("%s shows IRQ_STATUS = %0h, the packets ahead of it give %0h", record_name(packet_record[k]),
                           record[35:12], {status[3:2], dropped > cleared, status[0]}));
        end
      end
      after_status[k] = status;
      after_enable[k] = enable;
      after_cleared[k] = cleared;
      after_dropped[k] = dropped;
    end
    while (next_record < expected_total && expected_records[next_record][63:62] == TYPE_RETURN)
      next_record++;
    if (next_record != expected_total)
      fail($sformatf("%s has no packet on the link behind it", record_name(next_record)));

    // Hold a malformed packet until the IRQ_STATUS accesses ahead of it have been answered, so that
    // the parser cannot drop it before they are applied
    for (int j = 0; j < malformed_planned; j++)
      if (malformed_waits_for[j] > 0)
        beat_wait_record[malformed_beat[j]] = packet_record[malformed_waits_for[j]] + 1;
    $display("planned %0d packets and %0d malformed packets", packets_planned, malformed_planned);
  endfunction

  // irq after the first packets applied and the first packet errors dropped
  function automatic logic [3:0] irq_after(input int packets, input int errors);
    logic [3:0] status;
    status = after_status[packets];
    status[1] = errors > after_cleared[packets];
    return status & after_enable[packets];
  endfunction

  // The values that irq may take now
  function automatic string allowed_irq();
    logic [15:0] seen;
    string text;
    seen = 16'h0;
    for (int m = 0; m <= malformed_taken; m++)
      for (int a = packets_shown > earliest_packet[m] ? packets_shown : earliest_packet[m]; a <= packets_taken; a++)
        if (after_dropped[a] <= m)
          seen[irq_after(a, m)] = 1'b1;
    text = "";
    for (int v = 0; v < 16; v++)
      if (seen[v])
        text = {text, $sformatf(" %b", 4'(v))};
    return text == "" ? " none" : text;
  endfunction

  // Follow irq through the packets that can have been applied by now
  // irq is registered, so it shows the state one cycle back. A record shown at the port entered
  // the output FIFO at least one cycle earlier, so its packet has been applied by then, and
  // no packet applies before its last beat is on the link. A packet error is dropped between
  // its beat's transfer and the next packet's application.
  function automatic void follow_irq(input logic [3:0] seen);
    int next_earliest [0:MALFORMED_CAPACITY];
    int smallest;
    int found;
    smallest = NEVER;
    for (int m = 0; m <= MALFORMED_CAPACITY; m++) begin
      found = NEVER;
      if (m <= malformed_taken)
        for (int a = packets_shown > earliest_packet[m] ? packets_shown : earliest_packet[m];
             a <= packets_taken && found == NEVER; a++)
          if (after_dropped[a] <= m && irq_after(a, m) == seen)
            found = a;
      if (found < smallest)
        smallest = found;
      next_earliest[m] = smallest;
    end
    if (smallest == NEVER)
      fail($sformatf("irq = %b, but with packets %0d to %0d applied and at most %0d packet errors dropped it can only be%s",
                     seen, packets_shown, packets_taken, malformed_taken, allowed_irq()));
    for (int m = 0; m <= MALFORMED_CAPACITY; m++)
      earliest_packet[m] = next_earliest[m];
  endfunction

  // Start following irq from a packet
  function automatic void start_tracking(input int packet);
    for (int m = 0; m <= MALFORMED_CAPACITY; m++)
      earliest_packet[m] = m >= after_dropped[packet] ? packet : NEVER;
    packets_shown = packet;
    if (packets_taken < packet)
      packets_taken = packet;
    tracking = 1'b1;
  endfunction

  // Offer the next link beat
  task automatic drive_link();
    if (source_next < source_end && records_checked >= beat_wait_record[source_next]) begin
      hist_valid = 1'b1;
      hist_data = beat_memory[source_next];
    end else if (source_hold && source_next == source_end) begin
      hist_valid = 1'b1;
      hist_data = beat_memory[source_end];
    end else begin
      if (source_next < source_end && held_beat_reported != source_next) begin
        held_beat_reported = source_next;
        $display("beat %0d held at core cycle %0d until %s has been taken", source_next, core_cycle,
                 record_name(beat_wait_record[source_next] - 1));
      end
      hist_valid = 1'b0;
      hist_data = random_word();
    end
  endtask

  // Sample the link in mid-cycle
  always @(negedge clk_hist) begin
    if (checks_armed) begin
      if ($isunknown(hist_ready))
        fail("hist_ready is unknown after reset");
      if ((!rst_hist_n || !rst_core_n) && hist_ready)
        fail("hist_ready is 1 while a reset is asserted");
      if (hist_release_pending && hist_ready)
        fail("hist_ready is 1 at the first clk_hist edge after a reset's release");
    end
    hist_release_pending = 1'b0;
    sampled_hist_valid = hist_valid;
    sampled_hist_ready = hist_ready;
    hist_sample_clean = rst_hist_n && rst_core_n;
    hist_reset_since_sample = 1'b0;
  end

  // Take link transfers and drive the next beat
  always @(posedge clk_hist) begin
    if (sampled_hist_valid && sampled_hist_ready && hist_sample_clean && !hist_reset_since_sample) begin
      if (source_next >= source_end)
        fail($sformatf("beat %0d was taken beyond the end of what was offered", source_next));
      if (!info_probe_pending) begin
        if (beat_packets_after[source_next] > packets_taken && packet_kind[beat_packets_after[source_next]] == KIND_HISTOGRAM)
        begin
          histograms_sent++;
          $display("histogram %0d sent at core cycle %0d", histograms_sent, core_cycle);
        end
        packets_taken = beat_packets_after[source_next];
        malformed_taken = beat_malformed_after[source_next];
      end
      source_next++;
      last_progress_cycle = core_cycle;
      last_transfer_time = $realtime;
    end
    #(hist_period * 0.2);
    drive_link();
  end

  // Outputs change only at their own clock edge or when a reset is asserted
  always @(rec_valid or rec_data or irq) begin
    if (checks_armed && $realtime != core_rise_time && $realtime != reset_assert_time)
      fail($sformatf("rec_valid, rec_data or irq changed at %t, away from any clk_core edge", $realtime));
  end

  always @(hist_ready) begin
    if (checks_armed && $realtime != hist_rise_time && $realtime != reset_assert_time)
      fail($sformatf("hist_ready changed at %t, away from any clk_hist edge", $realtime));
    if (edge_rules && rst_hist_n && rst_core_n && $realtime != hist_rise_time)
      fail($sformatf("hist_ready changed to %b at %t, away from any clk_hist edge and with both resets released",
                     hist_ready, $realtime));
  end

  // Probe the link's hand-over to the parser
  // The sign-off's mutant check flattens the design, so these probes are built only with LINK_PROBES,
  // as scripts/extra_bench.sh builds the bench.
`ifdef LINK_PROBES
  localparam bit PROBES = 1'b1;

  function automatic logic beat_waiting();
    return dut.u_link.beat_valid;
  endfunction

  // Signals handed to the parser change only at a clk_core edge or while rst_core_n is asserted
  function automatic void check_core_edge(input string name);
    if (edge_rules && rst_core_n && $realtime != core_rise_time)
      fail($sformatf("dut.u_link.%s changed at %t, %0.3f ns after the last clk_core edge, with rst_core_n released",
                     name, $realtime, $realtime - core_rise_time));
  endfunction

  always @(dut.u_link.beat_valid)
    check_core_edge("beat_valid");

  always @(dut.u_link.beat_data)
    check_core_edge("beat_data");

  always @(dut.u_link.link_reset)
    check_core_edge("link_reset");
`else
  localparam bit PROBES = 1'b0;

  function automatic logic beat_waiting();
    return 1'b1;
  endfunction
`endif

  // Name a record shown again
  function automatic string repeated_note();
    if (records_checked > 0 && rec_data === expected_records[records_checked - 1])
      return $sformatf(", a second copy of %s", record_name(records_checked - 1));
    return "";
  endfunction

  // Check the record shown at the port
  function automatic void check_shown_record();
    if ($isunknown(rec_data))
      fail($sformatf("rec_data = %016h is unknown while rec_valid is 1", rec_data));
    if (core_cycle < no_record_until)
      fail($sformatf("a record is presented %s", no_record_reason));
    if (info_probe_pending) begin
      if (rec_data[63:62] != TYPE_ECHO || rec_data[49] || rec_data[48] || rec_data[47:36] != ADDRESS_INFO)
        fail($sformatf("the INFO read is answered by %016h", rec_data));
      return;
    end
    if (records_checked >= expected_total)
      fail($sformatf("record %016h is shown beyond the %0d expected%s", rec_data, expected_total, repeated_note()));
    if (rec_data !== expected_records[records_checked])
      fail($sformatf("%s: expected %016h, shown %016h%s", record_name(records_checked), expected_records[records_checked],
                     rec_data, repeated_note()));
    if (record_packet[records_checked] > packets_shown)
      packets_shown = record_packet[records_checked];
  endfunction

  // Take one record
  function automatic void take_record(input logic [63:0] record);
    int taps;
    if (info_probe_pending) begin
      taps = int'(record[27:20]);
      if (record[35:28] != REVISION || taps < 6 || taps > 12 || record[19:12] > 8'd3)
        fail($sformatf("INFO reads %06h", record[35:12]));
      known_taps = taps;
      known_guard = int'(record[19:12]);
      info_probe_pending = 1'b0;
      return;
    end
    records_checked++;
    if (record[63:62] == TYPE_SUMMARY) begin
      histograms_reported++;
      $display("histogram %0d reported at core cycle %0d (template %0d, %0d returns), %0d of %0d records checked",
               histograms_reported, core_cycle, record[44:43], record[49:47], records_checked, expected_total);
    end
  endfunction

  // Sample the record port and irq in mid-cycle
  always @(negedge clk_core) begin
    if (checks_armed) begin
      if ($isunknown({rec_valid, irq}))
        fail($sformatf("rec_valid = %b, irq = %b after reset", rec_valid, irq));
      if (!rst_core_n) begin
        if (rec_valid || irq != 4'h0)
          fail($sformatf("rec_valid = %b, irq = %b while rst_core_n is asserted", rec_valid, irq));
      end else if (core_sample_clean && !core_reset_since_sample) begin
        if (sampled_rec_valid && !sampled_rec_ready && !rec_valid)
          fail("rec_valid fell without a transfer");
        if (sampled_rec_valid && !sampled_rec_ready && rec_data !== sampled_rec_data)
          fail($sformatf("rec_data changed from %016h to %016h while rec_valid was 1 and rec_ready 0",
                         sampled_rec_data, rec_data));
        if (rec_valid)
          check_shown_record();
        if (tracking)
          follow_irq(irq);
        else if (irq != 4'h0)
          fail($sformatf("irq = %b before any packet of the case", irq));
        if (irq != irq_before)
          $display("irq %b -> %b at core cycle %0d, packets %0d to %0d applied", irq_before, irq, core_cycle,
                   packets_shown, packets_taken);
      end
    end
    irq_before = rst_core_n ? irq : 4'h0;
    sampled_rec_valid = rec_valid;
    sampled_rec_ready = rec_ready;
    sampled_rec_data = rec_data;
    core_sample_clean = rst_core_n;
    core_reset_since_sample = 1'b0;
  end

  // Hold rec_ready at 0 at the hold record until irq changes
  task automatic drive_record_ready();
    if (holding) begin
      if (irq != hold_irq) begin
        holding = 1'b0;
        hold_done = 1'b1;
        $display("irq changed to %b with rec_ready held at 0 for %0d core cycles", irq, core_cycle - hold_start);
      end else if (core_cycle - hold_start > HOLD_CYCLES) begin
        fail($sformatf("irq stayed at %b for %0d core cycles with rec_ready at 0, but the summary behind %s fits in the output FIFO",
                       irq, HOLD_CYCLES, record_name(hold_record)));
      end
    end else if (!hold_done && hold_record >= 0 && rec_valid && records_checked == hold_record) begin
      holding = 1'b1;
      hold_start = core_cycle;
      hold_irq = irq;
      $display("rec_ready held at 0 at %s from core cycle %0d", record_name(hold_record), core_cycle);
    end
    rec_ready = !holding && !port_held;
  endtask

  // Take record transfers, watch progress and drive rec_ready
  always @(posedge clk_core) begin
    core_cycle++;
    if (sampled_rec_valid && sampled_rec_ready && core_sample_clean && !core_reset_since_sample) begin
      take_record(sampled_rec_data);
      last_progress_cycle = core_cycle;
    end
    if (checks_armed && core_cycle - last_progress_cycle > STALL_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d core cycles, %0d of %0d beats sent, %0d of %0d records checked",
                     STALL_CYCLES, source_next, source_end, records_checked, expected_total));
    if (core_cycle > RUN_CYCLES)
      fail($sformatf("watchdog: the run passed %0d core cycles", RUN_CYCLES));
    #(core_period * 0.2);
    drive_record_ready();
  end

  // Check the outputs that a reset forces
  function automatic void check_reset_outputs(input string when);
    if (hist_ready !== 1'b0 || rec_valid !== 1'b0 || irq !== 4'h0)
      fail($sformatf("hist_ready = %b, rec_valid = %b, irq = %b %s", hist_ready, rec_valid, irq, when));
  endfunction

  // Assert both resets and release them
  // The resets start high and fall at 0.5 ns, so that every asynchronous reset sees an edge.
  task automatic power_up();
    #0.5;
    reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    rst_hist_n = 1'b0;
    #0.5;
    checks_armed = 1'b1;
    check_reset_outputs("during the power-up reset");
    repeat (4) @(posedge clk_core);
    @(posedge clk_hist);
    #(hist_period * 0.3);
    rst_hist_n = 1'b1;
    hist_release_pending = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    no_record_until = core_cycle + WALK_CLEAR_CYCLES;
    no_record_reason = "within 1,024 core cycles of the power-up reset's release, before the walk table is cleared";
    last_progress_cycle = core_cycle;
    $display("resets released at core cycle %0d", core_cycle);
  endtask

  // Offer beats from the beat memory
  task automatic start_source(input int first, input int count, input logic hold);
    @(negedge clk_hist);
    source_hold = hold;
    source_next = first;
    source_end = first + count;
  endtask

  // Read INFO and pick the case folder of the design's T
  task automatic identify_design();
    beat_memory[0] = {1'b1, 2'(KIND_READ), 4'hF, 8'hFF, 5'h00, ADDRESS_INFO};
    beat_wait_record[0] = 0;
    beat_packets_after[0] = 0;
    beat_malformed_after[0] = 0;
    beat_total = 1;
    info_probe_pending = 1'b1;
    start_source(0, 1, 1'b0);
    wait (!info_probe_pending);
    if (!cases_given) begin
      if (known_guard != 3)
        fail($sformatf("INFO shows G = %0d, and the cases are made for G = 3", known_guard));
      cases_dir = $sformatf("tests/cases/extra/t%0d", known_taps);
    end
    $display("INFO shows T = %0d and G = %0d at core cycle %0d, cases from %s", known_taps, known_guard, core_cycle,
             cases_dir);
  endtask

  // Check that a case starts with a header, since the INFO read leaves the parser idle
  function automatic void require_header(input string name, input int first);
    if (!beat_memory[first][31])
      fail($sformatf("%s starts with data beat %08h", name, beat_memory[first]));
  endfunction

  // Wait for a number of records, then for a drain time
  task automatic await_records(input int count, input int drain);
    wait (records_checked == count);
    repeat (drain) @(posedge clk_core);
    if (records_checked != count)
      fail($sformatf("%0d records checked, %0d expected", records_checked, count));
  endtask

  // Check irq once every packet has been applied
  task automatic check_final_irq(input string where);
    logic [3:0] expected;
    @(negedge clk_core);
    expected = irq_after(packets_planned, malformed_planned);
    if (irq !== expected)
      fail($sformatf("irq = %b %s, the case gives %b", irq, where, expected));
    $display("irq = %b %s, as expected", irq, where);
  endtask

  // Summary record at or after an index, or -1
  function automatic int next_summary(input int from, input int last);
    for (int i = from; i <= last; i++)
      if (expected_records[i][63:62] == TYPE_SUMMARY)
        return i;
    return -1;
  endfunction

  // Check that the template_rewrite case rewrites a template between two histograms that use it
  function automatic void check_rewrite_case();
    int earlier;
    int later;
    logic [63:0] echo;
    for (int i = 0; i < expected_total; i++) begin
      echo = expected_records[i];
      if (echo[63:62] == TYPE_ECHO && echo[49] && echo[47:36] <= 12'h03F) begin
        earlier = -1;
        for (int j = 0; j < i; j++)
          if (expected_records[j][63:62] == TYPE_SUMMARY)
            earlier = j;
        later = next_summary(i + 1, expected_total - 1);
        if (earlier >= 0 && later >= 0 && expected_records[earlier][44:43] == echo[41:40]
            && expected_records[later][44:43] == echo[41:40]) begin
          $display("%s rewrites template %0d between %s and %s", record_name(i), echo[41:40], record_name(earlier),
                   record_name(later));
          return;
        end
      end
    end
    fail("the template_rewrite case holds no template write between two histograms on that template");
  endfunction

  // Check that the reset_core_reuse case uses its programmed template last and again after the reset
  function automatic void check_reuse_case();
    int last_before;
    int first_after;
    logic [1:0] template_index;
    logic programmed;
    last_before = -1;
    for (int i = 0; i < segment_first[2]; i++)
      if (expected_records[i][63:62] == TYPE_SUMMARY)
        last_before = i;
    first_after = next_summary(segment_first[2], expected_total - 1);
    if (last_before < 0 || first_after < 0)
      fail("the reset_core_reuse case needs a histogram on each side of the reset");
    template_index = expected_records[last_before][44:43];
    programmed = 1'b0;
    for (int i = 0; i < last_before; i++)
      if (expected_records[i][63:62] == TYPE_ECHO && expected_records[i][49] && expected_records[i][47:36] <= 12'h03F
          && expected_records[i][41:40] == template_index && expected_records[i][19:12] != RESET_TEMPLATE)
        programmed = 1'b1;
    if (!programmed || expected_records[first_after][44:43] != template_index)
      fail($sformatf("the reset_core_reuse case must program template %0d, use it last and select it first after the reset",
                     template_index));
    $display("template %0d is programmed, used last before the reset and first after it", template_index);
  endfunction

  // Check that irq_follow covers every flag, and pick the record at which the port is held
  function automatic void check_irq_case();
    logic [3:0] raised;
    logic [3:0] cleared;
    logic [3:0] enables_seen;
    int enable_writes;
    int summary;
    raised = 4'h0;
    cleared = 4'h0;
    enables_seen = 4'h0;
    enable_writes = 0;
    for (int k = 1; k <= packets_planned; k++) begin
      raised |= after_status[k] & ~after_status[k - 1];
      if (packet_kind[k] == KIND_WRITE && packet_address[k] == ADDRESS_IRQ_STATUS)
        cleared |= packet_data[k][3:0];
      if (packet_kind[k] == KIND_WRITE && packet_address[k] == ADDRESS_IRQ_ENABLE) begin
        enable_writes++;
        enables_seen |= ~packet_data[k][3:0];
      end
    end
    if (malformed_planned > 0)
      raised[1] = 1'b1;
    if (raised != 4'hF || cleared != 4'hF || enable_writes < 2 || enables_seen != 4'hF)
      fail($sformatf("the irq_follow case raises flags %b, clears %b and masks %b in %0d enable writes; all four of each are needed",
                     raised, cleared, enables_seen, enable_writes));

    // Hold the port at the first record of the last histogram, whose summary must change irq
    summary = -1;
    for (int i = 0; i < expected_total; i++)
      if (expected_records[i][63:62] == TYPE_SUMMARY)
        summary = i;
    if (summary < 0 || irq_after(record_packet[summary], malformed_planned)
                       == irq_after(record_packet[summary] - 1, malformed_planned))
      fail("the last histogram of the irq_follow case changes no interrupt");
    hold_record = summary;
    while (hold_record > 0 && expected_records[hold_record - 1][63:62] == TYPE_RETURN)
      hold_record--;
  endfunction

  // Check that the scan_walk_hold case programs a walk entry and reads it back after the reset
  function automatic void check_walk_case();
    logic [63:0] write_echo;
    logic [63:0] read_echo;
    for (int i = 0; i < segment_first[1]; i++) begin
      write_echo = expected_records[i];
      if (write_echo[63:62] == TYPE_ECHO && write_echo[49] && write_echo[47:46] == 2'b01 && write_echo[19:12] != 8'h00)
        for (int j = segment_first[1]; j < expected_total; j++) begin
          read_echo = expected_records[j];
          if (read_echo[63:62] == TYPE_ECHO && !read_echo[49] && read_echo[47:36] == write_echo[47:36]
              && read_echo[35:12] == write_echo[35:12]) begin
            $display("walk entry %03h is written with %02h before the reset and read back after it", write_echo[45:36],
                     write_echo[19:12]);
            return;
          end
        end
    end
    fail("the scan_walk_hold case must write a walk entry before the reset and read the same value after it");
  endfunction

  // Send one case whole and check its records
  task automatic run_case(input string name);
    int first;
    int beats;
    int records;
    load_beats(name, first, beats);
    require_header(name, first);
    load_records(name, records);
    plan_beats(first, beats);
    plan_interrupts();
    if (name == "template_rewrite")
      check_rewrite_case();
    if (name == "irq_follow")
      check_irq_case();
    start_tracking(0);
    start_source(first, beats, 1'b0);
    wait (source_next == source_end);
    $display("%s: all %0d beats sent at core cycle %0d", name, beats, core_cycle);
    await_records(expected_total, DRAIN_CYCLES);
    check_final_irq({"after ", name});
  endtask

  // Reset the core in mid-histogram and carry on with the c-segment
  task automatic run_reset_reuse();
    int first [0:2];
    int beats [0:2];
    int records [0:2];
    int reset_packet;
    load_beats("reset_core_reuse_a", first[0], beats[0]);
    load_beats("reset_core_reuse_b", first[1], beats[1]);
    load_beats("reset_core_reuse_c", first[2], beats[2]);
    require_header("reset_core_reuse_a", first[0]);
    require_header("reset_core_reuse_c", first[2]);
    if (beats[1] <= CUT_BEATS)
      fail($sformatf("reset_core_reuse_b holds %0d beats, %0d are sent before the reset", beats[1], CUT_BEATS));
    load_records("reset_core_reuse_a", records[0]);
    load_records("reset_core_reuse_b", records[1]);
    load_records("reset_core_reuse_c", records[2]);
    if (records[1] != 0)
      fail("reset_core_reuse_b expects records, but the reset cuts it short");
    plan_beats(first[0], beats[0]);
    plan_beats(first[1], CUT_BEATS);
    plan_core_reset();
    reset_packet = packets_planned;
    plan_beats(first[2], beats[2]);
    plan_interrupts();
    check_reuse_case();
    start_tracking(0);

    // Send the a-segment whole
    start_source(first[0], beats[0], 1'b0);
    wait (source_next == source_end);
    await_records(records[0], 0);

    // Cut the b-segment after 200 beats, keeping hist_valid high
    start_source(first[1], CUT_BEATS, 1'b1);
    wait (source_next == source_end);
    #(hist_period * 0.3);
    reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    tracking = 1'b0;
    core_reset_since_sample = 1'b1;
    hist_reset_since_sample = 1'b1;
    $display("rst_core_n asserted after %0d beats of reset_core_reuse_b, at core cycle %0d", CUT_BEATS, core_cycle);
    #0.5;
    check_reset_outputs("right after rst_core_n was asserted");
    repeat (4) @(posedge clk_core);
    @(posedge clk_hist);
    #(hist_period * 0.3);

    // Release it and offer the c-segment from the first edge after
    source_hold = 1'b0;
    source_next = first[2];
    source_end = first[2] + beats[2];
    hist_valid = 1'b1;
    hist_data = beat_memory[first[2]];
    packets_taken = reset_packet;
    malformed_taken = after_dropped[reset_packet];
    start_tracking(reset_packet);
    rst_core_n = 1'b1;
    no_record_until = core_cycle + WALK_CLEAR_CYCLES;
    no_record_reason = "within 1,024 core cycles of rst_core_n's release, before the walk table is cleared";
    hist_release_pending = 1'b1;
    last_progress_cycle = core_cycle;
    $display("rst_core_n released at core cycle %0d, reset_core_reuse_c offered", core_cycle);
    wait (source_next == source_end);
    $display("reset_core_reuse_c: all %0d beats sent at core cycle %0d", beats[2], core_cycle);
    await_records(expected_total, DRAIN_CYCLES);
    check_final_irq("after reset_core_reuse_c");
  endtask

  // Reset the core with scan_en at 1 through the walk-table clear, then read the walk table back
  // The bench keeps the block idle while scan_en is 1, with no beat offered and no histogram in
  // flight, because every clock gate is open and no macro answers a read then.
  task automatic run_scan_walk_hold();
    int first [0:1];
    int beats [0:1];
    int records [0:1];
    int reset_packet;
    int release_cycle;
    load_beats("scan_walk_hold_a", first[0], beats[0]);
    load_beats("scan_walk_hold_b", first[1], beats[1]);
    require_header("scan_walk_hold_a", first[0]);
    require_header("scan_walk_hold_b", first[1]);
    load_records("scan_walk_hold_a", records[0]);
    load_records("scan_walk_hold_b", records[1]);
    plan_beats(first[0], beats[0]);
    plan_core_reset();
    reset_packet = packets_planned;
    plan_beats(first[1], beats[1]);
    plan_interrupts();
    check_walk_case();
    start_tracking(0);

    // Program the walk entries
    start_source(first[0], beats[0], 1'b0);
    wait (source_next == source_end);
    await_records(records[0], 100);

    // Assert rst_core_n alone and raise scan_en while it is asserted
    @(posedge clk_core);
    #(core_period * 0.3);
    reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    tracking = 1'b0;
    core_reset_since_sample = 1'b1;
    hist_reset_since_sample = 1'b1;
    $display("rst_core_n asserted at core cycle %0d", core_cycle);
    #0.5;
    check_reset_outputs("right after rst_core_n was asserted");
    repeat (2) @(posedge clk_core);
    #(core_period * 0.3);
    scan_en = 1'b1;
    $display("scan_en raised at core cycle %0d", core_cycle);
    repeat (2) @(posedge clk_core);
    @(posedge clk_hist);
    #(hist_period * 0.3);

    // Release it and hold scan_en through the clear
    packets_taken = reset_packet;
    malformed_taken = after_dropped[reset_packet];
    start_tracking(reset_packet);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    no_record_until = core_cycle + WALK_CLEAR_CYCLES;
    no_record_reason = "within 1,024 core cycles of rst_core_n's release, before the walk table is cleared";
    hist_release_pending = 1'b1;
    $display("rst_core_n released at core cycle %0d with scan_en at 1", core_cycle);
    while (core_cycle < release_cycle + WALK_CLEAR_CYCLES + SCAN_MARGIN_CYCLES) begin
      @(posedge clk_core);
      last_progress_cycle = core_cycle;
    end
    #(core_period * 0.3);
    scan_en = 1'b0;
    $display("scan_en lowered at core cycle %0d", core_cycle);

    // Read the walk entries back and send a histogram that looks them up
    start_source(first[1], beats[1], 1'b0);
    wait (source_next == source_end);
    $display("scan_walk_hold_b: all %0d beats sent at core cycle %0d", beats[1], core_cycle);
    await_records(expected_total, DRAIN_CYCLES);
    check_final_irq("after scan_walk_hold_b");
  endtask

  // Pulse the builder reset, cutting off the beats still to be offered
  task automatic pulse_hist_reset(input real width);
    source_end = source_next;
    source_hold = 1'b0;
    hist_valid = 1'b0;
    reset_assert_time = $realtime;
    rst_hist_n = 1'b0;
    hist_reset_since_sample = 1'b1;
    #(width);
    rst_hist_n = 1'b1;
    hist_release_pending = 1'b1;
    last_progress_cycle = core_cycle;
  endtask

  // Pulse the core reset with the link idle
  task automatic pulse_core_reset(input real width, input int reset_packet);
    reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    tracking = 1'b0;
    core_reset_since_sample = 1'b1;
    hist_reset_since_sample = 1'b1;
    #(width);
    packets_taken = reset_packet;
    malformed_taken = after_dropped[reset_packet];
    start_tracking(reset_packet);
    rst_core_n = 1'b1;
    no_record_until = core_cycle + WALK_CLEAR_CYCLES;
    no_record_reason = "within 1,024 core cycles of rst_core_n's release, before the walk table is cleared";
    last_progress_cycle = core_cycle;
  endtask

  // Send a case segment whole and wait until its last beat is taken
  task automatic send_segment(input string name, input int first, input int count);
    start_source(first, count, 1'b0);
    wait (source_next == source_end);
    $display("%s: all %0d beats sent at core cycle %0d", name, count, core_cycle);
  endtask

  // Reset the builder side while the last packet of the a-segment waits, then send a stray data beat
  task automatic run_hunt(input string variant);
    string prefix;
    int first [0:2];
    int beats [0:2];
    int records [0:2];
    int held;
    prefix = {"hunt_", variant};
    load_beats({prefix, "_a"}, first[0], beats[0]);
    load_beats({prefix, "_b"}, first[1], beats[1]);
    load_beats({prefix, "_c"}, first[2], beats[2]);
    require_header({prefix, "_a"}, first[0]);
    require_header({prefix, "_c"}, first[2]);
    if (beats[1] != 1 || beat_memory[first[1]][31])
      fail($sformatf("%s_b must hold exactly one data beat", prefix));
    load_records({prefix, "_a"}, records[0]);
    load_records({prefix, "_b"}, records[1]);
    load_records({prefix, "_c"}, records[2]);
    plan_beats(first[0], beats[0]);
    held = packets_planned;
    plan_hist_reset();
    plan_beats(first[1], beats[1]);
    plan_beats(first[2], beats[2]);
    plan_interrupts();

    // The waiting packet must be a configuration packet behind a histogram, or behind nine echoes in hunt_full
    if (packet_kind[held] == KIND_HISTOGRAM || records[1] != 0 || malformed_planned != 0)
      fail($sformatf("the %s case must end its a-segment with a configuration packet and expect no record of its b-segment",
                     prefix));
    if (variant == "full" ? held <= FILL_ECHOES : packet_kind[held - 1] != KIND_HISTOGRAM)
      fail($sformatf("the %s case does not hold its last packet back", prefix));
    start_tracking(0);

    // Send the a-segment, with the record port held in hunt_full
    if (variant == "full") begin
      port_held = 1'b1;
      $display("rec_ready held at 0 from core cycle %0d", core_cycle);
    end
    send_segment({prefix, "_a"}, first[0], beats[0]);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    if (records_checked > packet_record[held] || (rec_valid && records_checked == packet_record[held]))
      fail($sformatf("%s was shown before rst_hist_n was asserted, so packet %0d did not wait", record_name(packet_record[held]),
                     held));

    // Pulse rst_hist_n while the packet waits
    #(core_period * 0.3);
    $display("rst_hist_n asserted for %0d core cycles at core cycle %0d, with packet %0d waiting", HIST_RESET_CYCLES,
             core_cycle, held);
    pulse_hist_reset(HIST_RESET_CYCLES * core_period);
    if (variant == "late") begin
      repeat (LATE_BEAT_CYCLES) @(posedge clk_core);
      last_progress_cycle = core_cycle;
      if (records_checked <= packet_record[held])
        fail($sformatf("packet %0d still waits %0d core cycles after the reset", held, LATE_BEAT_CYCLES));
    end

    // Send the stray beat once hist_ready is 1
    wait (hist_ready);
    $display("hist_ready is 1 again at core cycle %0d", core_cycle);
    send_segment({prefix, "_b"}, first[1], beats[1]);
    if (variant == "full") begin
      repeat (PORT_RELEASE_CYCLES) @(posedge clk_core);
      port_held = 1'b0;
      last_progress_cycle = core_cycle;
      $display("rec_ready released at core cycle %0d", core_cycle);
    end

    // Read IRQ_STATUS and the register behind the packet
    send_segment({prefix, "_c"}, first[2], beats[2]);
    await_records(expected_total, DRAIN_CYCLES);
    check_final_irq({"after ", prefix, "_c"});
  endtask

  // Pulse rst_hist_n right behind each configuration packet
  // A packet whose last beat is still in the link FIFO at the reset is emptied with the FIFO, so the
  // bench counts the parser's beats and expects one echo only of a packet that the parser took whole.
  task automatic run_echo_once();
    int first;
    int beats;
    int records;
    int count;
    int packet_end [0:PACKET_CAPACITY - 1];
    int next;
    int taken;
    int waited;
    int lost;
    real delay;
    load_beats("echo_once", first, beats);
    require_header("echo_once", first);
    load_records("echo_once", records);
    count = 0;
    for (int i = first; i < first + beats; i++) begin
      plan_beat(i);
      if (packets_planned > count) begin
        packet_end[count] = i + 1;
        count++;
        plan_hist_reset();
      end
    end
    plan_interrupts();
    if (count == 0 || malformed_planned != 0 || packet_end[count - 1] != first + beats)
      fail("the echo_once case must hold whole configuration packets only");
    for (int k = 1; k <= count; k++)
      if (packet_kind[k] == KIND_HISTOGRAM || after_status[k] != 4'h0)
        fail("the echo_once case must hold configuration packets only, none of which raises a flag");
    start_tracking(0);

    next = first;
    lost = 0;
    for (int k = 0; k < count; k++) begin

      // Send one packet and pulse rst_hist_n behind its last beat
      taken = parser_beats;
      start_source(next, packet_end[k] - next, 1'b0);
      wait (source_next == source_end);
      delay = echo_delay[k % ECHO_DELAYS];
      #(last_transfer_time + delay - $realtime);
      $display("packet %0d: rst_hist_n asserted %0.1f ns after its last beat, %0.3f ns after a clk_core edge, at core cycle %0d",
               k + 1, delay, $realtime - core_rise_time, core_cycle);
      pulse_hist_reset(HIST_RESET_CYCLES * core_period);
      wait (hist_ready);

      // Skip the echo of a packet that the reset caught in the link FIFO
      if (PROBES && parser_beats - taken < packet_end[k] - next) begin
        if (records_checked > packet_record[k + 1] || (rec_valid && records_checked == packet_record[k + 1]))
          fail($sformatf("packet %0d is answered, but the parser took only %0d of its %0d beats", k + 1,
                         parser_beats - taken, packet_end[k] - next));
        $display("packet %0d was emptied with the link FIFO after %0d of its %0d beats, and its echo is skipped", k + 1,
                 parser_beats - taken, packet_end[k] - next);
        records_checked++;
        lost++;
      end

      // Wait for the echo, and long enough after it for a second copy to show
      waited = 0;
      while (records_checked <= packet_record[k + 1]) begin
        @(posedge clk_core);
        waited++;
        if (waited > ECHO_WAIT_CYCLES && PROBES)
          fail($sformatf("no echo of packet %0d within %0d core cycles, though the parser took it whole", k + 1,
                         ECHO_WAIT_CYCLES));

        // Without the probes, take a packet with no echo as one that the reset emptied
        if (waited > ECHO_WAIT_CYCLES && !PROBES) begin
          $display("packet %0d has no echo within %0d core cycles, and is taken as emptied with the link FIFO", k + 1,
                   ECHO_WAIT_CYCLES);
          records_checked++;
          lost++;
        end
      end
      repeat (ECHO_GAP_CYCLES) @(posedge clk_core);
      next = packet_end[k];
    end
    if (2 * lost > count)
      fail($sformatf("%0d of %0d packets were emptied with the link FIFO, too many for the run to test the echo", lost, count));
    await_records(expected_total, DRAIN_CYCLES);
    check_final_irq("after echo_once");
  endtask

  // Send one read and wait for its echo
  task automatic read_after_reset(input string name, input int index);
    int packet;
    packet = beat_packets_after[index];
    wait (hist_ready);
    start_source(index, 1, 1'b0);
    wait (source_next == source_end);
    wait (records_checked > packet_record[packet]);
    $display("%s read answered at core cycle %0d", name, core_cycle);
  endtask

  // Pulse both resets at many phases of the other domain's clock, and check every edge of the link's hand-over
  task automatic run_reset_edges();
    int first [0:3];
    int beats [0:3];
    int records [0:3];
    int pairs;
    int start;
    int cut;
    int reset_packet [0:CORE_PULSES - 1];
    real lead;
    real width;
    load_beats("reset_edges_a", first[0], beats[0]);
    load_beats("reset_edges_b", first[1], beats[1]);
    load_beats("reset_edges_c", first[2], beats[2]);
    load_beats("reset_edges_d", first[3], beats[3]);
    require_header("reset_edges_a", first[0]);
    load_records("reset_edges_a", records[0]);
    load_records("reset_edges_b", records[1]);
    load_records("reset_edges_c", records[2]);
    load_records("reset_edges_d", records[3]);

    // Each step of the b-segment is a read, a whole histogram and a histogram that is cut short
    pairs = beats[1] / (1 + 2 * HISTOGRAM_BEATS);
    if (pairs == 0 || beats[1] != pairs * (1 + 2 * HISTOGRAM_BEATS))
      fail($sformatf("reset_edges_b holds %0d beats, not a whole number of steps", beats[1]));
    for (int p = 0; p < pairs; p++) begin
      start = first[1] + p * (1 + 2 * HISTOGRAM_BEATS);
      if (beat_memory[start][31:29] != {1'b1, 2'(KIND_READ)} || beat_memory[start + 1][31:29] != {1'b1, 2'(KIND_HISTOGRAM)}
          || beat_memory[start + 1 + HISTOGRAM_BEATS][31:29] != {1'b1, 2'(KIND_HISTOGRAM)})
        fail($sformatf("reset_edges_b step %0d is not a read and two histograms", p));
    end
    if (CUT_FIRST_BEATS + CUT_STEP_BEATS * (pairs - 1) + 16 >= HISTOGRAM_BEATS - 1)
      fail($sformatf("reset_edges_b holds %0d steps, too many to cut each histogram short", pairs));
    for (int i = 0; i < IDLE_PULSES; i++)
      if (beat_memory[first[2] + i][31:29] != {1'b1, 2'(KIND_READ)})
        fail($sformatf("reset_edges_c must begin with %0d reads", IDLE_PULSES));
    for (int i = 0; i < CORE_PULSES; i++)
      if (beat_memory[first[3] + i][31:29] != {1'b1, 2'(KIND_READ)})
        fail($sformatf("reset_edges_d must begin with %0d reads", CORE_PULSES));

    // Plan every cut histogram up to its last data beat, which is never offered
    plan_beats(first[0], beats[0]);
    for (int p = 0; p < pairs; p++) begin
      start = first[1] + p * (1 + 2 * HISTOGRAM_BEATS);
      plan_beats(start, 1 + HISTOGRAM_BEATS);
      plan_beats(start + 1 + HISTOGRAM_BEATS, HISTOGRAM_BEATS - 1);
      plan_hist_reset();
    end
    for (int i = 0; i < IDLE_PULSES; i++) begin
      plan_hist_reset();
      plan_beats(first[2] + i, 1);
    end
    plan_beats(first[2] + IDLE_PULSES, beats[2] - IDLE_PULSES);
    for (int i = 0; i < CORE_PULSES; i++) begin
      plan_core_reset();
      reset_packet[i] = packets_planned;
      plan_beats(first[3] + i, 1);
    end
    plan_beats(first[3] + CORE_PULSES, beats[3] - CORE_PULSES);
    plan_interrupts();
    if (malformed_planned != 0)
      fail("the reset_edges case must hold no malformed packet");
    start_tracking(0);
    edge_rules = 1'b1;
    $display("edge rules armed at core cycle %0d", core_cycle);

    // Configure and send the first histogram
    send_segment("reset_edges_a", first[0], beats[0]);

    // Cut each second histogram with rst_hist_n a set time before a clk_core edge at which the parser takes a beat
    for (int p = 0; p < pairs; p++) begin
      start = first[1] + p * (1 + 2 * HISTOGRAM_BEATS);
      cut = start + 1 + HISTOGRAM_BEATS;
      send_segment($sformatf("reset_edges_b step %0d, read and whole histogram", p + 1), start, 1 + HISTOGRAM_BEATS);
      start_source(cut, HISTOGRAM_BEATS - 1, 1'b0);
      wait (source_next >= cut + CUT_FIRST_BEATS + CUT_STEP_BEATS * p);
      lead = edge_lead[p % RESET_PHASES];
      width = pulse_width[(3 * p) % RESET_PHASES];
      do begin
        @(posedge clk_core);
        #(core_period - lead);
      end while (!beat_waiting());
      $display("rst_hist_n asserted for %0.1f ns, %0.2f ns before a clk_core edge, after %0d beats of the cut histogram, at core cycle %0d",
               width, lead, source_next - cut, core_cycle);
      pulse_hist_reset(width);
    end
    await_records(records[0] + records[1], 0);

    // Pulse rst_hist_n with the link idle, and read MIN_LEVEL after each pulse
    for (int i = 0; i < IDLE_PULSES; i++) begin
      wait (hist_ready);
      repeat (8) @(posedge clk_core);
      lead = edge_lead[(7 * i + 3) % RESET_PHASES];
      width = pulse_width[(3 * i + 1) % RESET_PHASES];
      #(core_period - lead);
      $display("rst_hist_n asserted for %0.1f ns, %0.2f ns before a clk_core edge, with the link idle, at core cycle %0d",
               width, lead, core_cycle);
      pulse_hist_reset(width);
      read_after_reset("reset_edges_c", first[2] + i);
    end
    send_segment("reset_edges_c", first[2] + IDLE_PULSES, beats[2] - IDLE_PULSES);
    await_records(records[0] + records[1] + records[2], 0);

    // Pulse rst_core_n between clk_hist edges with hist_ready at 1, and read MIN_LEVEL after each pulse
    for (int i = 0; i < CORE_PULSES; i++) begin
      wait (hist_ready);
      @(posedge clk_hist);
      #(core_pulse_lag[i]);
      $display("rst_core_n asserted for %0.1f ns, %0.1f ns after a clk_hist edge, at core cycle %0d", core_pulse_width[i],
               core_pulse_lag[i], core_cycle);
      pulse_core_reset(core_pulse_width[i], reset_packet[i]);
      read_after_reset("reset_edges_d", first[3] + i);
    end
    send_segment("reset_edges_d", first[3] + CORE_PULSES, beats[3] - CORE_PULSES);
    await_records(expected_total, DRAIN_CYCLES);
    check_final_irq("after reset_edges_d");
  endtask

  // Wait for the record that answers a packet, for at most a number of core cycles
  task automatic await_answer(input int packet, input int limit, input string what);
    int waited;
    waited = 0;
    while (records_checked <= packet_record[packet]) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("no answer to %s within %0d core cycles of its last beat, %0d records checked, %s expected", what,
                       limit, records_checked, record_name(packet_record[packet])));
    end
  endtask

  // Pulse rst_hist_n twice with clk_core slowed, the second time while the answer to the first flush crosses to the core
  task automatic run_reset_twice();
    int first [0:2];
    int beats [0:2];
    int records [0:2];
    int start;
    int read_packet;
    real rated_period;
    realtime edge_time;
    realtime release_time;
    load_beats("reset_twice_a", first[0], beats[0]);
    load_beats("reset_twice_b", first[1], beats[1]);
    load_beats("reset_twice_c", first[2], beats[2]);
    require_header("reset_twice_a", first[0]);
    require_header("reset_twice_c", first[2]);
    load_records("reset_twice_a", records[0]);
    load_records("reset_twice_b", records[1]);
    load_records("reset_twice_c", records[2]);

    // Each step of the b-segment is four writes, a read and a histogram
    if (beats[1] != TWICE_STEPS * TWICE_STEP_BEATS)
      fail($sformatf("reset_twice_b holds %0d beats, not %0d steps", beats[1], TWICE_STEPS));
    for (int p = 0; p < TWICE_STEPS; p++) begin
      start = first[1] + p * TWICE_STEP_BEATS;
      for (int k = 0; k < TWICE_WRITES; k++)
        if (beat_memory[start + 2 * k][31:29] != {1'b1, 2'(KIND_WRITE)})
          fail($sformatf("reset_twice_b step %0d does not begin with %0d writes", p, TWICE_WRITES));
      if (beat_memory[start + 2 * TWICE_WRITES][31:29] != {1'b1, 2'(KIND_READ)}
          || beat_memory[start + 2 * TWICE_WRITES + 1][31:29] != {1'b1, 2'(KIND_HISTOGRAM)})
        fail($sformatf("reset_twice_b step %0d does not end with a read and a histogram", p));
    end

    // Plan a builder reset behind the writes of each step
    plan_beats(first[0], beats[0]);
    for (int p = 0; p < TWICE_STEPS; p++) begin
      start = first[1] + p * TWICE_STEP_BEATS;
      plan_beats(start, 2 * TWICE_WRITES);
      plan_hist_reset();
      plan_beats(start + 2 * TWICE_WRITES, 1 + HISTOGRAM_BEATS);
    end
    plan_beats(first[2], beats[2]);
    plan_interrupts();
    if (malformed_planned != 0)
      fail("the reset_twice case must hold no malformed packet");
    start_tracking(0);

    // Configure and send the first histogram at the rated clock
    send_segment("reset_twice_a", first[0], beats[0]);
    await_records(records[0], 0);

    // Slow clk_core to a third of its rate
    rated_period = core_period;
    @(posedge clk_core);
    core_period = SLOW_FACTOR * rated_period;
    $display("clk_core slowed to %0.3f ns at core cycle %0d", core_period, core_cycle);

    for (int p = 0; p < TWICE_STEPS; p++) begin
      start = first[1] + p * TWICE_STEP_BEATS;

      // Fill the FIFO words with writes and wait for their echoes
      send_segment($sformatf("reset_twice_b step %0d, writes", p + 1), start, 2 * TWICE_WRITES);
      await_answer(beat_packets_after[start + 2 * TWICE_WRITES - 1], ECHO_WAIT_CYCLES,
                   $sformatf("the last write of step %0d", p + 1));
      repeat (ECHO_GAP_CYCLES) @(posedge clk_core);

      // Pulse rst_hist_n twice
      // At this core period the RTL's core side takes the answer to the first flush at the fourth clk_core
      // edge after the first pulse. Time the second pulse from that edge, so that it stays inside the core
      // cycle in which the answer crosses when the rated period changes.
      @(posedge clk_core);
      edge_time = $realtime;
      #(core_period * 0.3);
      $display("rst_hist_n asserted for %0.1f ns at core cycle %0d", FIRST_PULSE_NS, core_cycle);
      pulse_hist_reset(FIRST_PULSE_NS);
      release_time = $realtime;
      #(edge_time + ANSWER_EDGES * core_period + twice_offset[p] - $realtime);
      $display("rst_hist_n asserted again for %0.1f ns, %0.1f ns after the release, at core cycle %0d", twice_width[p],
               $realtime - release_time, core_cycle);
      pulse_hist_reset(twice_width[p]);
      wait (hist_ready);
      $display("hist_ready is 1 again at core cycle %0d", core_cycle);

      // Read a register, then send a whole histogram
      read_packet = beat_packets_after[start + 2 * TWICE_WRITES];
      send_segment($sformatf("reset_twice_b step %0d, read", p + 1), start + 2 * TWICE_WRITES, 1);
      await_answer(read_packet, ECHO_WAIT_CYCLES, $sformatf("the read of step %0d", p + 1));
      send_segment($sformatf("reset_twice_b step %0d, histogram", p + 1), start + 2 * TWICE_WRITES + 1, HISTOGRAM_BEATS);
      await_answer(read_packet + 1, HISTOGRAM_WAIT_CYCLES, $sformatf("the histogram of step %0d", p + 1));
      repeat (ECHO_GAP_CYCLES) @(posedge clk_core);
    end

    // Return to the rated clock and read IRQ_STATUS and MIN_LEVEL
    @(posedge clk_core);
    core_period = rated_period;
    $display("clk_core back at %0.3f ns at core cycle %0d", core_period, core_cycle);
    send_segment("reset_twice_c", first[2], beats[2]);
    await_records(expected_total, DRAIN_CYCLES);
    check_final_irq("after reset_twice_c");
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    read_settings();
    fork
      drive_core_clock();
      drive_hist_clock();
    join_none
    $display("test %s, clk_core %0.3f ns, clk_hist %0.3f ns", test_name, core_period, hist_period);
    power_up();
    identify_design();
    if (test_name == "template_rewrite" || test_name == "irq_follow")
      run_case(test_name);
    else if (test_name == "reset_core_reuse")
      run_reset_reuse();
    else if (test_name == "scan_walk_hold")
      run_scan_walk_hold();
    else if (test_name == "hunt_write" || test_name == "hunt_read" || test_name == "hunt_full" || test_name == "hunt_late")
      run_hunt(test_name.substr(5, test_name.len() - 1));
    else if (test_name == "echo_once")
      run_echo_once();
    else if (test_name == "reset_edges")
      run_reset_edges();
    else if (test_name == "reset_twice")
      run_reset_twice();
    else
      fail($sformatf("unknown test %s", test_name));
    $display("%0d histograms sent, %0d reported, %0d records checked, %0d packets and %0d malformed packets planned",
             histograms_sent, histograms_reported, records_checked, packets_planned, malformed_planned);
    $display("BENCH PASS");
    $finish;
  end

endmodule
