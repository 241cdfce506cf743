// Rainfall-HDP top-level testbench

`timescale 1ns / 1ps

module rainfall_hdp_tb;

  // Memory sizes and limits
  localparam int BEAT_CAPACITY = 32768;
  localparam int RECORD_CAPACITY = 8192;
  localparam int SUMMARY_CAPACITY = 2048;
  localparam int SEGMENT_CAPACITY = 4;
  localparam int DRAIN_CYCLES = 2500;
  localparam int SETTLE_CYCLES = 32;
  localparam int STALL_CYCLES = 20000;
  localparam int RUN_CYCLES = 1000000;
  localparam int WALK_CLEAR_CYCLES = 1024;
  localparam int IRQ_RISE_CYCLES = 8000;
  localparam int IRQ_FALL_GRACE = 8;
  localparam int IRQ_DUE_CYCLES = 4;
  localparam int DUE_SLOTS = 16;
  localparam int CUT_BEATS = 200;
  localparam int FIRST_STALL_CYCLES = 3000;
  localparam int LINK_STALL_CYCLES = 1500;

  // Storage that a stalled record port fills
  localparam int BANKS = 6;
  localparam int RECORD_SLOTS = 9;

  // Link reset pulse in scan mode
  localparam int SCAN_PULSE_BEATS = 3;
  localparam int SCAN_PULSE_CYCLES = 8;

  // Queue run
  localparam int QUEUE_PRIMED = 5;
  localparam int QUEUE_TRIALS = 25;
  localparam int QUEUE_FIRST_STEP = -12;
  localparam int QUEUE_SETTLE_CYCLES = 1500;

  // Throughput figure
  localparam int BUDGET_CYCLES = 700;
  localparam int WARMUP_HISTOGRAMS = 6;
  localparam int MEASURED_HISTOGRAMS = 24;

  // Parser states
  localparam int HUNTING = 0;
  localparam int IDLE = 1;
  localparam int IN_HISTOGRAM = 2;
  localparam int IN_WRITE = 3;

  // Packet kinds and record types
  localparam logic [1:0] KIND_HISTOGRAM = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] TYPE_RETURN = 2'd1;
  localparam logic [1:0] TYPE_SUMMARY = 2'd2;
  localparam logic [1:0] TYPE_ECHO = 2'd3;

  // Register groups
  localparam int REG_NONE = 0;
  localparam int REG_TEMPLATE = 1;
  localparam int REG_CONTROL = 2;
  localparam int REG_IRQ_STATUS = 3;
  localparam int REG_INFO = 4;
  localparam int REG_WALK = 5;

  // Block revision in INFO, release 3.0
  localparam logic [7:0] REVISION = 8'h30;

  // Control register slots, address minus 0x040
  localparam int SLOT_MIN_LEVEL = 2;
  localparam int SLOT_RATE = 4;
  localparam int SLOT_GAIN = 8;
  localparam int SLOT_COLUMN_LAST = 12;
  localparam int SLOT_IRQ_ENABLE = 16;

  // rec_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_MIXED = 1;
  localparam int READY_PULSED = 2;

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
  string stress_case;
  string cases_dir;
  logic cases_given = 1'b0;
  real core_period = 11.9;
  real hist_period = 10.0;
  int unsigned seed = 1;

  // Clocks and counters
  realtime core_rise_time = -1.0;
  realtime hist_rise_time = -1.0;
  realtime reset_assert_time = -1.0;
  int core_cycle = 0;
  int last_progress_cycle = 0;
  logic checks_armed = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Case memories
  logic [32:0] beat_file [0:BEAT_CAPACITY];
  logic [64:0] record_file [0:RECORD_CAPACITY];
  logic [31:0] beat_memory [0:BEAT_CAPACITY - 1];
  logic [63:0] expected_records [0:RECORD_CAPACITY - 1];
  logic expected_overflow [0:SUMMARY_CAPACITY - 1];
  string segment_name [0:SEGMENT_CAPACITY - 1];
  int segment_first [0:SEGMENT_CAPACITY - 1];
  int segment_total = 0;
  int beat_total = 0;
  int expected_total = 0;
  int expected_limit = 0;
  int summaries_planned = 0;

  // Link source
  int source_next = 0;
  int source_end = 0;
  logic source_hold = 1'b0;
  logic link_gaps = 1'b0;
  int link_idle = 0;

  // Link samples
  logic sampled_hist_valid = 1'b0;
  logic sampled_hist_ready = 1'b0;
  logic [31:0] sampled_hist_data = 32'h0;
  logic hist_sample_clean = 1'b0;
  logic hist_reset_since_sample = 1'b0;
  logic hist_release_pending = 1'b0;

  // Link parser model
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] channel;
    logic [7:0] sequence_number;
    logic [11:0] address;
    logic [23:0] value;
    logic [21:0] photons;
    logic saturated;
    logic [31:0] errors_before;
  } packet_t;

  packet_t packets [$];
  int parse_state = HUNTING;
  logic [31:0] packet_header = 32'h0;
  int packet_beats = 0;
  logic [21:0] packet_photons = 22'h0;
  logic packet_saturated = 1'b0;
  int histograms_sent = 0;
  int malformed_total = 0;
  logic [3:0] irq_possible = 4'h0;
  logic [3:0] link_column_last = 4'hB;
  logic [3:0] link_irq_enable = 4'hF;
  int irq_writes_pending = 0;
  int irq_fall_grace_until = 0;
  logic [3:0] due_irq_value [0:DUE_SLOTS - 1];
  int due_irq_cycle [0:DUE_SLOTS - 1];
  int due_written = 0;
  int due_read = 0;
  logic [3:0] due_irq = 4'h0;
  logic irq_rise_watch = 1'b0;
  logic irq_rise_seen = 1'b0;
  int irq_rise_deadline = 0;

  // Record samples
  logic sampled_rec_valid = 1'b0;
  logic sampled_rec_ready = 1'b0;
  logic [63:0] sampled_rec_data = 64'h0;
  logic [3:0] sampled_irq = 4'h0;
  logic core_sample_clean = 1'b0;
  logic core_reset_since_sample = 1'b0;
  int no_record_until = 0;
  string no_record_reason = "";
  int ready_pattern = READY_ALWAYS;
  int ready_idle = 0;
  int ready_pulses = 0;
  logic bank_hold_pending = 1'b0;
  logic bank_hold = 1'b0;
  int bank_hold_needed = 0;

  // Record checking and register shadows
  int records_checked = 0;
  int returns_in_histogram = 0;
  int histograms_reported = 0;
  int summary_cycle [0:SUMMARY_CAPACITY - 1];
  logic [7:0] template_shadow [0:63];
  logic template_written [0:63];
  logic [23:0] control_shadow [0:16];
  logic [7:0] walk_shadow [0:1023];
  logic [3:0] record_status = 4'h0;
  logic error_bit_synced = 1'b0;
  int errors_synced = 0;
  int known_taps = 0;
  int known_guard = -1;
  logic info_probe_pending = 1'b0;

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
      test_name = "workload";
    cases_given = $value$plusargs("cases=%s", cases_dir) != 0;
    if (!$value$plusargs("case=%s", stress_case))
      stress_case = "backpressure";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 11.9;
    if (!$value$plusargs("hist_period_ns=%f", hist_period))
      hist_period = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (core_period < 2.0 || hist_period < 2.0)
      fail($sformatf("clock periods of %0.3f and %0.3f ns are too short for the bench's drive timing",
                     core_period, hist_period));
    random_state = seed * 32'd2654435761 + 32'd12345;
    if (random_state == 32'h0)
      random_state = 32'h1;
  endtask

  // Clock generators
  task automatic drive_core_clock();
    forever begin
      #(core_period / 2.0);
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  // The link clock starts 1.237 ns late so that, at the nominal periods, its edges never
  // coincide with the core clock's and the crossing is exercised at varying phases.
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

  // Append a case's link beats to the beat memory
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
    if (count < 1 || count > BEAT_CAPACITY - 1 || count > BEAT_CAPACITY - beat_total)
      fail($sformatf("%s gives a beat count of %0d, outside 1 to %0d", path, count, BEAT_CAPACITY - beat_total));
    for (int i = 1; i <= count; i++)
      if (beat_file[i][32])
        fail($sformatf("%s ends after %0d of its %0d beats", path, i - 1, count));
    if (!beat_file[count + 1][32])
      fail($sformatf("%s holds more than its %0d beats", path, count));
    first = beat_total;
    for (int i = 1; i <= count; i++)
      beat_memory[beat_total + i - 1] = beat_file[i][31:0];
    beat_total += count;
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
    if (record_file[0][63:32] != 32'h0 || count > RECORD_CAPACITY - 1 || count > RECORD_CAPACITY - expected_total)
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
      expected_total++;
      if (record_file[i][63:62] == TYPE_SUMMARY) begin
        if (summaries_planned == SUMMARY_CAPACITY)
          fail("too many histograms in one run");
        expected_overflow[summaries_planned] = record_file[i][46];
        summaries_planned++;
      end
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

  // Register map
  function automatic logic [23:0] control_mask(input logic [11:0] address);
    case (address)
      12'h040: return 24'h00000F;
      12'h041: return 24'h0000FF;
      12'h042: return 24'hFFFFFF;
      12'h044, 12'h045, 12'h046: return 24'h3FFFFF;
      12'h048, 12'h049, 12'h04A, 12'h04B: return 24'h0FFFFF;
      12'h04C: return 24'h00000F;
      12'h050: return 24'h00000F;
      default: return 24'h000000;
    endcase
  endfunction

  function automatic logic [23:0] control_reset_value(input logic [11:0] address);
    case (address)
      12'h040: return 24'h00000C;
      12'h041: return 24'h000020;
      // MIN_LEVEL: 1,536 * T, 0 until INFO gives T
      12'h042: return known_taps == 0 ? 24'h000000 : 24'(1536 * known_taps);
      12'h044: return 24'h001000;
      12'h045: return 24'h004000;
      12'h046: return 24'h010000;
      // GAIN: floor(65,536 / T), 0 until INFO gives T
      12'h048, 12'h049, 12'h04A, 12'h04B: return known_taps == 0 ? 24'h000000 : 24'(65536 / known_taps);
      12'h04C: return 24'h00000B;
      12'h050: return 24'h00000F;
      default: return 24'h000000;
    endcase
  endfunction

  function automatic int register_group(input logic [11:0] address);
    if (address <= 12'h03F)
      return REG_TEMPLATE;
    if (address >= 12'h400 && address <= 12'h7FF)
      return REG_WALK;
    if (address == 12'h051)
      return REG_IRQ_STATUS;
    if (address == 12'h052)
      return REG_INFO;
    if (control_mask(address) != 24'h0)
      return REG_CONTROL;
    return REG_NONE;
  endfunction

  // Return every register shadow to its reset value
  function automatic void reset_shadows();
    for (int i = 0; i < 64; i++) begin
      template_shadow[i] = 8'h10;
      template_written[i] = 1'b0;
    end
    for (int i = 0; i <= 16; i++)
      control_shadow[i] = control_reset_value(12'h040 + 12'(i));
    for (int i = 0; i < 1024; i++)
      walk_shadow[i] = 8'h00;
    record_status = 4'h0;
    error_bit_synced = 1'b0;
    errors_synced = malformed_total;
  endfunction

  // IRQ_STATUS as it stands at a point in link order
  function automatic logic [3:0] status_at(input int errors_before);
    logic [3:0] status;
    status = record_status;
    status[1] = error_bit_synced || errors_before > errors_synced;
    return status;
  endfunction

  // Link parser model
  function automatic void flag_malformed(input string reason);
    malformed_total++;
    irq_possible[1] = 1'b1;
    $display("malformed packet %0d sent: %s", malformed_total, reason);
    if (!irq_rise_seen && !irq_rise_watch && link_irq_enable[1]) begin
      irq_rise_watch = 1'b1;
      irq_rise_deadline = core_cycle + IRQ_RISE_CYCLES;
    end
  endfunction

  function automatic void queue_packet(input logic [1:0] kind, input logic [23:0] value);
    packet_t packet;
    packet.kind = kind;
    packet.channel = packet_header[28:25];
    packet.sequence_number = packet_header[24:17];
    packet.address = packet_header[11:0];
    packet.value = value;
    packet.photons = packet_photons;
    packet.saturated = packet_saturated;
    packet.errors_before = malformed_total;
    packets.push_back(packet);
  endfunction

  function automatic void start_packet(input logic [31:0] header);
    packet_header = header;
    packet_beats = 0;
    packet_photons = 22'h0;
    packet_saturated = 1'b0;
    case (header[30:29])
      KIND_HISTOGRAM: parse_state = IN_HISTOGRAM;
      KIND_WRITE: parse_state = IN_WRITE;
      KIND_READ: begin
        queue_packet(KIND_READ, 24'h0);
        parse_state = IDLE;
      end
      default: begin
        flag_malformed($sformatf("header %08h of kind 3", header));
        parse_state = HUNTING;
      end
    endcase
  endfunction

  function automatic void add_bins(input logic [31:0] beat);
    logic [11:0] low;
    logic [11:0] high;
    low = beat[11:0];
    high = beat[23:12];
    packet_photons = packet_photons + 22'(low) + 22'(high);
    if (low == 12'hFFF || high == 12'hFFF)
      packet_saturated = 1'b1;
    packet_beats++;
    if (packet_beats < 512)
      return;
    queue_packet(KIND_HISTOGRAM, 24'h0);
    if (packet_header[28:25] == link_column_last)
      irq_possible[0] = 1'b1;
    if (packet_saturated)
      irq_possible[3] = 1'b1;
    if (histograms_sent >= summaries_planned || expected_overflow[histograms_sent])
      irq_possible[2] = 1'b1;
    histograms_sent++;
    parse_state = IDLE;
    $display("histogram %0d sent (channel %0d, sequence %0d) at core cycle %0d",
             histograms_sent, packet_header[28:25], packet_header[24:17], core_cycle);
  endfunction

  function automatic void finish_write(input logic [31:0] beat);
    logic [11:0] address;
    address = packet_header[11:0];
    queue_packet(KIND_WRITE, beat[23:0]);
    if (address == 12'h04C)
      link_column_last = beat[3:0];
    if (address == 12'h050)
      link_irq_enable = beat[3:0];
    if (address == 12'h050 || address == 12'h051)
      irq_writes_pending++;
    parse_state = IDLE;
  endfunction

  function automatic void accept_beat(input logic [31:0] beat);
    if (beat[31]) begin
      if (parse_state == IN_HISTOGRAM)
        flag_malformed($sformatf("histogram cut after %0d data beats by header %08h", packet_beats, beat));
      else if (parse_state == IN_WRITE)
        flag_malformed($sformatf("configuration write without its data beat, cut by header %08h", beat));
      start_packet(beat);
      return;
    end
    case (parse_state)
      IDLE: begin
        flag_malformed($sformatf("data beat %08h while idle", beat));
        parse_state = HUNTING;
      end
      IN_HISTOGRAM: add_bins(beat);
      IN_WRITE: finish_write(beat);
      default: ;
    endcase
  endfunction

  // Apply a reset to the link model and the shadows
  function automatic void reset_models(input logic core_domain);
    parse_state = HUNTING;
    if (!core_domain)
      return;
    packets.delete();
    returns_in_histogram = 0;
    irq_possible = 4'h0;
    link_column_last = 4'hB;
    link_irq_enable = 4'hF;
    irq_writes_pending = 0;
    due_read = due_written;
    due_irq = 4'h0;
    reset_shadows();
  endfunction

  // Offer the next link beat
  task automatic drive_link();
    logic offer;
    logic [31:0] word;
    offer = 1'b0;
    if (source_next < source_end) begin
      if (!link_gaps) begin
        offer = 1'b1;
      end else if (link_idle > 0) begin
        link_idle--;
      end else begin
        word = random_word();
        if (word[8:0] == 9'h0)
          link_idle = 20 + int'(word[16:9]);
        else
          offer = word[1:0] != 2'b00;
      end
    end
    if (offer) begin
      hist_valid = 1'b1;
      hist_data = beat_memory[source_next];
    end else if (source_hold && source_next == source_end) begin
      hist_valid = 1'b1;
      hist_data = beat_memory[source_end];
    end else begin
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
    sampled_hist_data = hist_data;
    hist_sample_clean = rst_hist_n && rst_core_n;
    hist_reset_since_sample = 1'b0;
  end

  // Take link transfers and drive the next beat
  always @(posedge clk_hist) begin
    if (sampled_hist_valid && sampled_hist_ready && hist_sample_clean && !hist_reset_since_sample) begin
      accept_beat(sampled_hist_data);
      if (source_next < source_end)
        source_next++;
      last_progress_cycle = core_cycle;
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
  end

  // Check a return record against its histogram
  function automatic void check_return(input logic [63:0] record, input packet_t packet, input string name);
    if (packet.kind != KIND_HISTOGRAM)
      fail($sformatf("%s is a return record, but the next packet on the link is a configuration packet", name));
    if (record[61:58] != packet.channel || record[57:50] != packet.sequence_number)
      fail($sformatf("%s carries channel %0d sequence %0d, the histogram on the link has %0d and %0d",
                     name, record[61:58], record[57:50], packet.channel, packet.sequence_number));
    if (returns_in_histogram >= 4 || record[49:48] != 2'(returns_in_histogram))
      fail($sformatf("%s has index %0d where %0d is due", name, record[49:48], returns_in_histogram));
    if (record[8:0] != 9'h0)
      fail($sformatf("%s has unused bits 8:0 set", name));
    returns_in_histogram++;
  endfunction

  // Check a summary record against its histogram and note its interrupt events
  function automatic void check_summary(input logic [63:0] record, input packet_t packet, input string name);
    logic [1:0] template_index;
    template_index = 2'(int'(packet.photons >= control_shadow[SLOT_RATE][21:0])
                        + int'(packet.photons >= control_shadow[SLOT_RATE + 1][21:0])
                        + int'(packet.photons >= control_shadow[SLOT_RATE + 2][21:0]));
    if (packet.kind != KIND_HISTOGRAM)
      fail($sformatf("%s is a summary record, but the next packet on the link is a configuration packet", name));
    if (record[61:58] != packet.channel || record[57:50] != packet.sequence_number)
      fail($sformatf("%s carries channel %0d sequence %0d, the histogram on the link has %0d and %0d",
                     name, record[61:58], record[57:50], packet.channel, packet.sequence_number));
    if (int'(record[49:47]) != returns_in_histogram)
      fail($sformatf("%s counts %0d returns after %0d return records", name, record[49:47], returns_in_histogram));
    if (record[42:21] != packet.photons)
      fail($sformatf("%s gives %0d photons, the bins on the link sum to %0d", name, record[42:21], packet.photons));
    if (record[45] != packet.saturated)
      fail($sformatf("%s has saturated = %0d, the link's bins say %0d", name, record[45], packet.saturated));
    if (record[44:43] != template_index)
      fail($sformatf("%s uses template %0d, the photon count and RATE_THR give %0d", name, record[44:43], template_index));
    if (record[20:0] != 21'h0)
      fail($sformatf("%s has unused bits 20:0 set", name));
    if (record[61:58] == control_shadow[SLOT_COLUMN_LAST][3:0])
      record_status[0] = 1'b1;
    if (record[46])
      record_status[2] = 1'b1;
    if (record[45])
      record_status[3] = 1'b1;
    returns_in_histogram = 0;
  endfunction

  // Check the INFO register's value
  function automatic void check_info(input logic [23:0] value, input string name);
    int taps;
    int guard;
    taps = int'(value[15:8]);
    guard = int'(value[7:0]);
    if (value[23:16] != REVISION)
      fail($sformatf("%s shows INFO = %06h, whose revision is not %02h", name, value, REVISION));
    if (taps < 6 || taps > 12 || guard > 3)
      fail($sformatf("%s shows INFO = %06h, outside the allowed sizes", name, value));
    if (known_taps != 0 && taps != known_taps)
      fail($sformatf("%s shows INFO with T = %0d after T = %0d", name, taps, known_taps));
    known_taps = taps;
    known_guard = guard;
  endfunction

  // Check a template coefficient's echo
  function automatic void check_template_echo(input logic write, input logic [11:0] address, input logic [23:0] data,
                                              input logic [23:0] value, input string name);
    int tap;
    int slot;
    logic [23:0] expected;
    tap = int'(address[3:0]);
    slot = int'(address[5:0]);
    if (write) begin
      if (known_taps != 0)
        expected = tap < known_taps ? {16'h0, data[7:0]} : 24'h0;
      else
        expected = value == 24'h0 ? 24'h0 : {16'h0, data[7:0]};
      if (value != expected)
        fail($sformatf("%s writes %06h to template address %03h and echoes %06h, not %06h", name, data, address, value, expected));
      template_shadow[slot] = value[7:0];
      template_written[slot] = 1'b1;
      return;
    end
    expected = known_taps != 0 && tap >= known_taps ? 24'h0 : {16'h0, template_shadow[slot]};
    if (value != expected && !(known_taps == 0 && !template_written[slot] && value == 24'h0))
      fail($sformatf("%s reads %06h from template address %03h, the register holds %06h", name, value, address, expected));
  endfunction

  // Check an echo against its configuration packet and the register shadows
  function automatic void check_echo(input logic [63:0] record, input packet_t packet, input string name);
    logic write;
    logic [11:0] address;
    logic [23:0] value;
    logic [23:0] data;
    logic [23:0] expected;
    logic [3:0] status;
    int slot;
    write = record[49];
    address = record[47:36];
    value = record[35:12];
    data = packet.value;
    if (packet.kind == KIND_HISTOGRAM)
      fail($sformatf("%s is an echo, but the next packet on the link is a histogram", name));
    if (record[61:58] != packet.channel || record[57:50] != packet.sequence_number)
      fail($sformatf("%s carries channel %0d sequence %0d, the packet on the link has %0d and %0d",
                     name, record[61:58], record[57:50], packet.channel, packet.sequence_number));
    if (write != (packet.kind == KIND_WRITE) || address != packet.address)
      fail($sformatf("%s echoes write = %0d at %03h for a packet of kind %0d at %03h",
                     name, write, address, packet.kind, packet.address));
    if (record[11:0] != 12'h0)
      fail($sformatf("%s has unused bits 11:0 set", name));
    if (register_group(address) == REG_NONE) begin
      if (!record[48] || value != 24'h0)
        fail($sformatf("%s at unmapped address %03h shows error = %0d, value %06h", name, address, record[48], value));
      return;
    end
    if (record[48])
      fail($sformatf("%s at mapped address %03h has its error bit set", name, address));
    case (register_group(address))
      REG_TEMPLATE: check_template_echo(write, address, data, value, name);
      REG_CONTROL: begin
        slot = int'(address - 12'h040);
        expected = write ? (data & control_mask(address)) : control_shadow[slot];
        if (value != expected)
          fail($sformatf("%s shows %06h at %03h, not %06h", name, value, address, expected));
        control_shadow[slot] = value;
      end
      REG_IRQ_STATUS: begin
        status = status_at(packet.errors_before);
        expected = {20'h0, write ? (status & ~data[3:0]) : status};
        if (value != expected)
          fail($sformatf("%s shows IRQ_STATUS = %06h, not %06h", name, value, expected));
        record_status = value[3:0];
        error_bit_synced = value[1];
        errors_synced = int'(packet.errors_before);
      end
      REG_INFO: check_info(value, name);
      default: begin
        slot = int'(address - 12'h400);
        expected = write ? {16'h0, data[7:0]} : {16'h0, walk_shadow[slot]};
        if (value != expected)
          fail($sformatf("%s shows WALK[%0d] = %06h, not %06h", name, slot, value, expected));
        walk_shadow[slot] = value[7:0];
      end
    endcase
    if (write && (address == 12'h050 || address == 12'h051)) begin
      irq_writes_pending--;
      irq_fall_grace_until = core_cycle + IRQ_FALL_GRACE;
    end
  endfunction

  // Compare one transferred record with the case and the link
  function automatic void check_record(input logic [63:0] record);
    string name;
    packet_t packet;
    name = info_probe_pending ? "the echo of the INFO read" : record_name(records_checked);
    if ($isunknown(record))
      fail($sformatf("%s is unknown: %016h", name, record));
    if (info_probe_pending) begin
      if (record[63:62] != TYPE_ECHO || record[49] || record[47:36] != 12'h052)
        fail($sformatf("the INFO read is answered by %016h", record));
    end else if (records_checked >= expected_limit) begin
      fail($sformatf("record %0d (%016h) arrived beyond the %0d expected", records_checked, record, expected_limit));
    end else if (record !== expected_records[records_checked]) begin
      fail($sformatf("%s: expected %016h, seen %016h", name, expected_records[records_checked], record));
    end
    if (packets.size() == 0)
      fail($sformatf("%s (%016h) has no packet on the link behind it", name, record));
    packet = packets[0];
    case (record[63:62])
      TYPE_RETURN: check_return(record, packet, name);
      TYPE_SUMMARY: begin
        check_summary(record, packet, name);
        void'(packets.pop_front());
        summary_cycle[histograms_reported] = core_cycle;
        histograms_reported++;
      end
      TYPE_ECHO: begin
        check_echo(record, packet, name);
        void'(packets.pop_front());
      end
      default: fail($sformatf("%s has record type 0", name));
    endcase
    if (info_probe_pending)
      info_probe_pending = 1'b0;
    else
      records_checked++;
    if (due_written - due_read == DUE_SLOTS)
      fail("too many interrupt updates in flight");
    due_irq_value[due_written % DUE_SLOTS] = status_at(int'(packet.errors_before)) & control_shadow[SLOT_IRQ_ENABLE][3:0];
    due_irq_cycle[due_written % DUE_SLOTS] = core_cycle + IRQ_DUE_CYCLES;
    due_written++;
    if (record[63:62] == TYPE_SUMMARY)
      $display("histogram %0d reported at core cycle %0d, %0d of %0d records checked",
               histograms_reported, core_cycle, records_checked, expected_total);
  endfunction

  // Count the histograms that must be taken before the link may stall
  // The record FIFO and the port register take the records of the first histograms. The next
  // one waits in the fit with its bank already free, and each of the six banks takes another.
  function automatic int bank_fill_histograms(input int first_record);
    int slots;
    int queued;
    slots = 0;
    queued = 0;
    for (int i = first_record; i < expected_total; i++) begin
      if (expected_records[i][63:62] == TYPE_ECHO)
        return -1;
      slots++;
      if (slots > RECORD_SLOTS)
        return queued + 1 + BANKS;
      if (expected_records[i][63:62] == TYPE_SUMMARY)
        queued++;
    end
    return -1;
  endfunction

  // Hold rec_ready at 0 from a return record until the link stalls
  task automatic start_bank_hold();
    bank_hold_pending = 1'b0;
    bank_hold_needed = bank_fill_histograms(records_checked);
    if (bank_hold_needed < 0 || summaries_planned - histograms_reported <= bank_hold_needed) begin
      if (stress_case == "backpressure")
        fail($sformatf("%s holds too few histograms behind %s to fill every bank", stress_case,
                       record_name(records_checked)));
      $display("too few histograms behind %s to fill every bank, no hold", record_name(records_checked));
      return;
    end
    bank_hold = 1'b1;
    $display("rec_ready held at 0 from core cycle %0d until the link stalls, %0d histograms must be taken first",
             core_cycle, bank_hold_needed);
  endtask

  // End the hold when the link has stalled, and count what the block took
  task automatic end_bank_hold();
    int waiting;
    waiting = histograms_sent - histograms_reported;
    bank_hold = 1'b0;
    $display("link stalled at core cycle %0d with %0d histograms taken and unreported", core_cycle, waiting);
    if (waiting < bank_hold_needed)
      fail($sformatf("the link stalled with %0d histograms taken while rec_ready was 0, %0d fill the record FIFO and every bank",
                     waiting, bank_hold_needed));
  endtask

  // Drive rec_ready and the idle scan inputs
  task automatic drive_record_ready();
    logic [31:0] word;
    word = random_word();
    scan_in = word[24:16];
    if (ready_pattern == READY_ALWAYS) begin
      rec_ready = 1'b1;
    end else if (ready_pattern == READY_PULSED) begin
      rec_ready = ready_pulses > 0;
      if (ready_pulses > 0)
        ready_pulses--;
    end else if (bank_hold) begin
      rec_ready = 1'b0;
      if (core_cycle - last_progress_cycle > LINK_STALL_CYCLES)
        end_bank_hold();
    end else if (bank_hold_pending && ready_idle == 0 && rec_valid && rec_data[63:62] == TYPE_RETURN) begin
      rec_ready = 1'b0;
      start_bank_hold();
    end else if (ready_idle > 0) begin
      ready_idle--;
      rec_ready = 1'b0;
    end else if (histograms_reported < summaries_planned / 2) begin
      if (rec_valid && rec_data[63:62] == TYPE_RETURN && word[1:0] == 2'b00) begin
        ready_idle = 300 + int'(word[20:11]);
        rec_ready = 1'b0;
        $display("rec_ready held at 0 for %0d core cycles from core cycle %0d", ready_idle + 1, core_cycle);
      end else begin
        rec_ready = word[0];
      end
    end else if (rec_ready) begin
      rec_ready = 1'b0;
      ready_idle = int'(word[2:0]);
    end else begin
      rec_ready = 1'b1;
    end
  endtask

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
        if ((sampled_irq & ~irq) != 4'h0 && irq_writes_pending == 0 && core_cycle > irq_fall_grace_until)
          fail($sformatf("irq fell from %b to %b with no write to IRQ_STATUS or IRQ_ENABLE", sampled_irq, irq));
        if ((irq & ~irq_possible) != 4'h0)
          fail($sformatf("irq = %b, but only bits %b have had an event since the core reset", irq, irq_possible));
        while (due_read < due_written && due_irq_cycle[due_read % DUE_SLOTS] <= core_cycle) begin
          due_irq = due_irq_value[due_read % DUE_SLOTS];
          due_read++;
        end
        if ((due_irq & ~irq) != 4'h0 && irq_writes_pending == 0 && core_cycle > irq_fall_grace_until)
          fail($sformatf("irq = %b, but the records so far set and enable bits %b", irq, due_irq));
      end
      if (rst_core_n && rec_valid) begin
        if ($isunknown(rec_data))
          fail($sformatf("rec_data = %016h is unknown while rec_valid is 1", rec_data));
        if (core_cycle < no_record_until)
          fail($sformatf("a record is presented %s", no_record_reason));
      end
    end
    sampled_rec_valid = rec_valid;
    sampled_rec_ready = rec_ready;
    sampled_rec_data = rec_data;
    sampled_irq = irq;
    core_sample_clean = rst_core_n;
    core_reset_since_sample = 1'b0;
  end

  // Take record transfers, watch progress and drive rec_ready
  always @(posedge clk_core) begin
    core_cycle++;
    if (sampled_rec_valid && sampled_rec_ready && core_sample_clean && !core_reset_since_sample) begin
      check_record(sampled_rec_data);
      last_progress_cycle = core_cycle;
    end
    if (irq_rise_watch && sampled_irq[1]) begin
      irq_rise_watch = 1'b0;
      irq_rise_seen = 1'b1;
      $display("irq[1] rose after the first malformed packet, at core cycle %0d", core_cycle);
    end
    if (irq_rise_watch && core_cycle > irq_rise_deadline)
      fail($sformatf("irq[1] did not rise within %0d core cycles of the first malformed packet", IRQ_RISE_CYCLES));
    if (checks_armed && core_cycle - last_progress_cycle > STALL_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d core cycles, %0d of %0d beats sent, %0d of %0d records checked",
                     STALL_CYCLES, source_next, source_end, records_checked, expected_limit));
    if (core_cycle > RUN_CYCLES)
      fail($sformatf("watchdog: the run passed %0d core cycles", RUN_CYCLES));
    #(core_period * 0.2);
    drive_record_ready();
  end

  // Check the outputs that a reset forces
  function automatic void check_reset_outputs(input logic core_domain, input string when);
    if (hist_ready !== 1'b0)
      fail($sformatf("hist_ready = %b %s", hist_ready, when));
    if (core_domain && (rec_valid !== 1'b0 || irq !== 4'h0))
      fail($sformatf("rec_valid = %b, irq = %b %s", rec_valid, irq, when));
  endfunction

  // Assert both resets and release them
  // The resets start high and fall at 0.5 ns, so that every asynchronous reset sees an
  // edge in four-state simulation as well.
  task automatic power_up();
    #0.5;
    reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    rst_hist_n = 1'b0;
    #0.5;
    checks_armed = 1'b1;
    check_reset_outputs(1'b1, "during the power-up reset");

    // Raise the test inputs for two cycles while both resets are asserted
    @(posedge clk_core);
    #(core_period * 0.3);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk_core);
    #(core_period * 0.3);
    scan_en = 1'b0;
    check_reset_outputs(1'b1, "after scan_en was raised during the power-up reset");

    // Release the link reset in scan mode, with the core still in reset
    @(posedge clk_hist);
    #(hist_period * 0.3);
    rst_hist_n = 1'b1;
    hist_release_pending = 1'b1;
    repeat (8) @(posedge clk_hist);
    #(hist_period * 0.3);
    check_reset_outputs(1'b1, "with rst_hist_n released in scan mode and rst_core_n asserted");
    scan_mode = 1'b0;

    // Release the core reset
    repeat (2) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    no_record_until = core_cycle + WALK_CLEAR_CYCLES;
    no_record_reason = "within 1,024 core cycles of the power-up reset's release, before the walk table is cleared";
    last_progress_cycle = core_cycle;
    $display("resets released at core cycle %0d", core_cycle);
  endtask

  // Read INFO and pick the case folder of the design's T
  // The INFO read is the first packet after the power-up reset, so its echo is also the
  // earliest record that the walk-table clear allows.
  task automatic identify_design();
    beat_memory[beat_total] = {1'b1, KIND_READ, 4'hF, 8'hFF, 5'h00, 12'h052};
    info_probe_pending = 1'b1;
    start_source(beat_total, 1, 1'b0);
    beat_total++;
    wait (source_next == source_end);
    wait (!info_probe_pending);
    // MIN_LEVEL and GAIN reset values need T
    control_shadow[SLOT_MIN_LEVEL] = control_reset_value(12'h042);
    for (int i = 0; i < 4; i++)
      control_shadow[SLOT_GAIN + i] = control_reset_value(12'h048 + 12'(i));
    if (!cases_given) begin
      if (known_guard != 3)
        fail($sformatf("INFO shows G = %0d, and the cases are made for G = 3", known_guard));
      cases_dir = $sformatf("tests/cases/t%0d", known_taps);
    end
    $display("INFO shows T = %0d and G = %0d at core cycle %0d, cases from %s", known_taps, known_guard, core_cycle, cases_dir);
  endtask

  // Check that a case starts with a header, since the INFO read leaves the parser idle
  function automatic void require_header(input string name, input int first);
    if (!beat_memory[first][31])
      fail($sformatf("%s starts with data beat %08h, which the parser would take as malformed after the INFO read",
                     name, beat_memory[first]));
  endfunction

  // Offer beats from the beat memory
  task automatic start_source(input int first, input int count, input logic hold);
    @(negedge clk_hist);
    source_hold = hold;
    source_next = first;
    source_end = first + count;
  endtask

  // Wait for every expected record, then for a drain time
  task automatic await_records(input int drain);
    wait (records_checked == expected_limit);
    repeat (drain) @(posedge clk_core);
    if (records_checked != expected_limit)
      fail($sformatf("%0d records checked, %0d expected", records_checked, expected_limit));
  endtask

  // Compare irq with the interrupt status at a quiet point
  task automatic check_quiet_irq(input string where);
    logic [3:0] expected;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    expected = status_at(malformed_total) & control_shadow[SLOT_IRQ_ENABLE][3:0];
    if (irq !== expected)
      fail($sformatf("irq = %b %s, the interrupt status gives %b", irq, where, expected));
    $display("irq = %b %s, as expected", irq, where);
  endtask

  // Check that the workload case has the content that the figure needs
  function automatic void check_workload_case();
    int returns;
    int refits;
    int histograms;
    returns = 0;
    refits = 0;
    histograms = 0;
    for (int i = 0; i < expected_total; i++) begin
      if (expected_records[i][63:62] == TYPE_RETURN) begin
        returns++;
        if (expected_records[i][47])
          refits++;
      end
      if (expected_records[i][63:62] == TYPE_SUMMARY) begin
        if (returns != 4 || expected_records[i][49:47] != 3'd4 || refits == 0)
          fail($sformatf("workload histogram %0d expects %0d returns, %0d of them refit; four with an overlap are needed",
                         histograms, returns, refits));
        returns = 0;
        refits = 0;
        histograms++;
      end
    end
    if (histograms < WARMUP_HISTOGRAMS + MEASURED_HISTOGRAMS + 1)
      fail($sformatf("workload case holds %0d histograms, %0d are needed", histograms,
                     WARMUP_HISTOGRAMS + MEASURED_HISTOGRAMS + 1));
  endfunction

  // Check that the hidden-return case expects the hidden return
  function automatic void check_hidden_case();
    int returns;
    int refits;
    returns = 0;
    refits = 0;
    for (int i = 0; i < expected_total; i++) begin
      if (expected_records[i][63:62] == TYPE_RETURN) begin
        returns++;
        if (expected_records[i][47])
          refits++;
      end
      if (expected_records[i][63:62] == TYPE_SUMMARY) begin
        if (returns >= 2 && refits >= 1)
          return;
        returns = 0;
        refits = 0;
      end
    end
    fail("hidden case expects no histogram with two returns, one of them found by a refilter");
  endfunction

  // Report the sustained throughput
  task automatic report_throughput();
    int worst;
    int total;
    int intervals;
    int gap;
    worst = 0;
    total = 0;
    intervals = 0;
    for (int k = WARMUP_HISTOGRAMS + 1; k < histograms_reported; k++) begin
      gap = summary_cycle[k] - summary_cycle[k - 1];
      total += gap;
      intervals++;
      if (gap > worst)
        worst = gap;
    end
    if (intervals < MEASURED_HISTOGRAMS)
      fail($sformatf("only %0d histogram intervals after the first %0d", intervals, WARMUP_HISTOGRAMS));
    $display("core cycles between summary records over %0d intervals: largest %0d, mean %0d",
             intervals, worst, total / intervals);
    $display("FIGURE cycles_per_histogram %0d", worst);
    if (worst > BUDGET_CYCLES)
      fail($sformatf("%0d core cycles per histogram, more than %0d", worst, BUDGET_CYCLES));
  endtask

  // Send one case whole and check its records
  task automatic run_case(input string name, input logic gaps, input int pattern);
    int first;
    int beats;
    int records;
    load_beats(name, first, beats);
    require_header(name, first);
    load_records(name, records);
    expected_limit = expected_total;
    if (name == "workload")
      check_workload_case();
    if (name == "hidden")
      check_hidden_case();
    link_gaps = gaps;
    ready_pattern = pattern;
    if (pattern == READY_MIXED) begin
      ready_idle = FIRST_STALL_CYCLES;
      bank_hold_pending = 1'b1;
    end
    start_source(first, beats, 1'b0);
    wait (source_next == source_end);
    $display("%s: all %0d beats sent at core cycle %0d", name, beats, core_cycle);
    await_records(DRAIN_CYCLES);
    check_quiet_irq({"after ", name});
  endtask

  // Step the end of a fill across the start of a first pass
  // With rec_ready at 0 the record FIFO holds nine records, so the fit waits with a summary,
  // one list waits for the subtraction loop and two histograms wait in the queue. Taking one
  // record starts the next first pass a few cycles later, and the withheld last beat of the
  // filling histogram ends its fill. Each trial offers that beat one core cycle later, so
  // that some trial ends the fill in the cycle the pass starts.
  task automatic run_queue();
    int first;
    int beats;
    int records;
    int starts [$];
    int configuration_records;
    int step;
    int last_beat;
    load_beats("queue", first, beats);
    require_header("queue", first);
    load_records("queue", records);
    expected_limit = expected_total;
    for (int i = first; i < first + beats; i++)
      if (beat_memory[i][31] && beat_memory[i][30:29] == KIND_HISTOGRAM)
        starts.push_back(i);
    if (starts.size() != QUEUE_PRIMED + QUEUE_TRIALS)
      fail($sformatf("queue case holds %0d histograms, %0d are needed", starts.size(), QUEUE_PRIMED + QUEUE_TRIALS));
    configuration_records = 0;
    while (expected_records[configuration_records][63:62] == TYPE_ECHO)
      configuration_records++;
    for (int i = configuration_records; i < configuration_records + 5 * starts.size(); i++)
      if (expected_records[i][63:62] != (i % 5 == (configuration_records + 4) % 5 ? TYPE_SUMMARY : TYPE_RETURN))
        fail($sformatf("queue case: %s breaks the pattern of four returns and a summary", record_name(i)));

    // Configure with the record port open
    ready_pattern = READY_ALWAYS;
    start_source(first, starts[0] - first, 1'b0);
    wait (source_next == source_end);
    wait (records_checked == configuration_records);

    // Fill the record FIFO, the fit, the list hand-off and the queue
    ready_pattern = READY_PULSED;
    start_source(starts[0], starts[QUEUE_PRIMED] + 512 - starts[0], 1'b0);
    wait (source_next == source_end);
    repeat (QUEUE_SETTLE_CYCLES) @(posedge clk_core);

    for (int k = 0; k < QUEUE_TRIALS; k++) begin
      step = QUEUE_FIRST_STEP + k;
      last_beat = starts[QUEUE_PRIMED + k] + 512;
      $display("queue trial %0d: one record taken and the last beat of histogram %0d offered %0d core cycles apart, at core cycle %0d",
               k, QUEUE_PRIMED + k + 1, step, core_cycle);
      if (step < 0) begin
        start_source(last_beat, 1, 1'b0);
        repeat (-step) @(posedge clk_core);
        ready_pulses = 1;
      end else begin
        ready_pulses = 1;
        repeat (step) @(posedge clk_core);
        start_source(last_beat, 1, 1'b0);
      end
      wait (source_next == source_end);

      // Free four records for the next summary to wait behind, and send the next histogram but its last beat
      repeat (2) @(posedge clk_core);
      ready_pulses = 4;
      if (k + 1 < QUEUE_TRIALS) begin
        start_source(starts[QUEUE_PRIMED + k + 1], 512, 1'b0);
        wait (source_next == source_end);
      end
      repeat (QUEUE_SETTLE_CYCLES) @(posedge clk_core);
    end

    // Open the record port and send the rest
    ready_pattern = READY_ALWAYS;
    start_source(starts[starts.size() - 1] + 513, first + beats - starts[starts.size() - 1] - 513, 1'b0);
    wait (source_next == source_end);
    $display("queue: all %0d beats sent at core cycle %0d", beats, core_cycle);
    await_records(DRAIN_CYCLES);
    check_quiet_irq("after queue");
  endtask

  // Pulse rst_hist_n in scan mode between two clk_core edges
  // With the synchronizers bypassed, the pulse must empty both sides of the link FIFO at
  // once, here with its pointers away from zero. The parser misses so short a pulse, which is
  // harmless between packets. Keep scan_mode at 1 until the synchronizers are out of reset,
  // or they put the link back into reset when it falls.
  task automatic pulse_link_reset_in_scan_mode();
    @(posedge clk_core);
    #(core_period * 0.2);
    scan_mode = 1'b1;
    #(core_period * 0.1);
    reset_assert_time = $realtime;
    rst_hist_n = 1'b0;
    hist_reset_since_sample = 1'b1;
    reset_models(1'b0);
    #0.1;
    check_reset_outputs(1'b0, "right after rst_hist_n was pulsed in scan mode");
    #(core_period * 0.3 - 0.1);
    rst_hist_n = 1'b1;
    hist_release_pending = 1'b1;
    $display("rst_hist_n pulsed for %0.3f ns in scan mode at core cycle %0d", core_period * 0.3, core_cycle);
    repeat (SCAN_PULSE_CYCLES) @(posedge clk_core);
    #(core_period * 0.3);
    scan_mode = 1'b0;
  endtask

  // Reset one domain in mid-histogram and carry on
  task automatic run_reset(input logic core_domain);
    string prefix;
    string reset_name;
    int first [0:2];
    int beats [0:2];
    int records [0:2];
    prefix = core_domain ? "reset_core" : "reset_hist";
    reset_name = core_domain ? "rst_core_n" : "rst_hist_n";
    load_beats({prefix, "_a"}, first[0], beats[0]);
    load_beats({prefix, "_b"}, first[1], beats[1]);
    load_beats({prefix, "_c"}, first[2], beats[2]);
    require_header({prefix, "_a"}, first[0]);
    if (beats[1] <= CUT_BEATS)
      fail($sformatf("%s_b holds %0d beats, %0d are sent before the reset", prefix, beats[1], CUT_BEATS));
    load_records({prefix, "_a"}, records[0]);
    expected_limit = expected_total;

    // Send the a-segment whole
    start_source(first[0], beats[0], 1'b0);
    wait (source_next == source_end);
    await_records(0);
    check_quiet_irq({"after ", prefix, "_a"});

    // Cut the b-segment after 200 beats, keeping hist_valid high
    load_records({prefix, "_b"}, records[1]);
    load_records({prefix, "_c"}, records[2]);
    expected_limit = records_checked + records[1];
    start_source(first[1], CUT_BEATS, 1'b1);
    wait (source_next == source_end);

    // Assert the reset between link edges
    #(hist_period * 0.3);
    reset_assert_time = $realtime;
    if (core_domain)
      rst_core_n = 1'b0;
    else
      rst_hist_n = 1'b0;
    core_reset_since_sample = 1'b1;
    hist_reset_since_sample = 1'b1;
    reset_models(core_domain);
    $display("%s asserted after %0d beats of %s_b, at core cycle %0d", reset_name, CUT_BEATS, prefix, core_cycle);
    #0.5;
    check_reset_outputs(core_domain, {"right after ", reset_name, " was asserted"});
    repeat (4) @(posedge clk_core);
    @(posedge clk_hist);
    #(hist_period * 0.3);

    // Release it and offer the c-segment from the first edge after
    source_hold = 1'b0;
    source_next = first[2];
    source_end = first[2] + (core_domain ? beats[2] : SCAN_PULSE_BEATS);
    hist_valid = 1'b1;
    hist_data = beat_memory[first[2]];
    if (core_domain) begin
      rst_core_n = 1'b1;
      no_record_until = core_cycle + WALK_CLEAR_CYCLES;
      no_record_reason = "within 1,024 core cycles of rst_core_n's release, before the walk table is cleared";
    end else begin
      rst_hist_n = 1'b1;
      no_record_until = core_cycle + 2;
      no_record_reason = "in the first core cycle after rst_hist_n's release, with no packet pending";
    end
    hist_release_pending = 1'b1;
    expected_limit = expected_total;
    last_progress_cycle = core_cycle;
    $display("%s released at core cycle %0d, %s_c offered", reset_name, core_cycle, prefix);

    // Pulse the link reset in scan mode between packets, then send the rest of the c-segment
    if (!core_domain) begin
      wait (source_next == source_end);
      for (int i = 0; i < SCAN_PULSE_BEATS; i++)
        if (!beat_memory[first[2] + i][31] || beat_memory[first[2] + i][30:29] != KIND_READ)
          fail($sformatf("%s_c does not start with %0d configuration reads", prefix, SCAN_PULSE_BEATS));
      wait (records_checked == segment_first[2] + SCAN_PULSE_BEATS);
      pulse_link_reset_in_scan_mode();
      start_source(first[2] + SCAN_PULSE_BEATS, beats[2] - SCAN_PULSE_BEATS, 1'b0);
    end
    wait (source_next == source_end);
    $display("%s_c: all %0d beats sent at core cycle %0d", prefix, beats[2], core_cycle);
    await_records(DRAIN_CYCLES);
    check_quiet_irq({"after ", prefix, "_c"});
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    read_settings();
    reset_shadows();
    fork
      drive_core_clock();
      drive_hist_clock();
    join_none
    $display("test %s, clk_core %0.3f ns, clk_hist %0.3f ns, seed %0d", test_name, core_period, hist_period, seed);
    power_up();
    identify_design();
    if (test_name == "workload") begin
      run_case("workload", 1'b0, READY_ALWAYS);
      report_throughput();
    end else if (test_name == "reset_core") begin
      run_reset(1'b1);
    end else if (test_name == "reset_hist") begin
      run_reset(1'b0);
    end else if (test_name == "backpressure") begin
      run_case(stress_case, 1'b1, READY_MIXED);
    end else if (test_name == "queue") begin
      run_queue();
    end else if (test_name == "barrier" || test_name == "malformed" || test_name == "edges"
                 || test_name == "hidden" || test_name == "alternate" || test_name == "nowalk") begin
      run_case(test_name, 1'b0, READY_ALWAYS);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    // Final accounting
    if (packets.size() != 0)
      fail($sformatf("%0d packets on the link produced no records", packets.size()));
    if (irq_rise_watch)
      fail("irq[1] had not risen after the first malformed packet by the end of the run");
    if (test_name == "malformed" && !irq_rise_seen)
      fail("the malformed case raised no packet error");
    $display("%0d histograms sent, %0d reported, %0d records checked, %0d malformed packets",
             histograms_sent, histograms_reported, records_checked, malformed_total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
