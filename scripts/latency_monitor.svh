// Latency monitor for the locked testbench

  // link acceptance times, in link order
  realtime latency_accepted [0:65535];
  bit latency_stalled [0:65535];
  int latency_accepts = 0;
  int latency_takes = 0;

  // packets by channel and sequence
  typedef struct {
    realtime last_beat;
    bit alone;
    bit complete;
  } latency_packet_t;

  latency_packet_t latency_packets [0:4095];
  int latency_open [$];
  int latency_open_histograms = 0;
  int latency_open_configs = 0;

  // worst figures, in core cycles
  real latency_beat_worst = 0.0;
  real latency_summary_worst = 0.0;
  real latency_echo_worst = 0.0;
  int latency_beats = 0;
  int latency_summaries = 0;
  int latency_echoes = 0;

  // Stamp each beat that the link takes
  always @(posedge clk_hist) begin
    if (dut.u_link.write_clear)
      latency_accepts = 0;
    else if (hist_valid && dut.hist_ready) begin
      latency_accepted[latency_accepts] = $realtime;
      latency_stalled[latency_accepts] = 1'b0;
      latency_accepts++;
    end
  end

  // Follow the parser's beats
  always @(posedge clk_core) begin
    automatic logic [2:0] state = dut.u_parser.state;
    automatic logic header = dut.beat_data[31];
    automatic logic [1:0] kind = dut.beat_data[30:29];
    automatic int key = {dut.beat_data[28:25], dut.beat_data[24:17]};
    automatic bit waiting = state == 3'd0 || state == 3'd1;

    // Mark the beats that wait behind a held packet or the walk-table clear
    for (int index = latency_takes; index < latency_accepts; index++)
      if (state == 3'd4 || dut.u_parser.hold)
        latency_stalled[index] = 1'b1;

    if (dut.u_link.read_clear)
      latency_takes = 0;
    else if (dut.beat_take) begin
      automatic real cycles = ($realtime - latency_accepted[latency_takes]) / core_period;
      automatic bit last = (state == 3'd2 && !header && dut.u_parser.beat_count == 9'd511)
                           || (state == 3'd3 && !header) || (waiting && header && kind == 2'd2);

      // Open a packet at its header
      if (waiting && header && kind != 2'd3) begin
        latency_packets[key].alone = kind == 2'd0 ? latency_open_histograms == 0
                                                  : latency_open_histograms == 0 && latency_open_configs == 0;
        latency_packets[key].complete = 1'b0;
        if (kind == 2'd0)
          latency_open_histograms++;
        else
          latency_open_configs++;
        latency_open.push_back(key);
      end

      // Close it at its last beat
      if (last) begin
        automatic int packet = waiting ? key : {dut.u_parser.channel, dut.u_parser.sequence_number};
        if (!latency_stalled[latency_takes]) begin
          latency_beats++;
          if (cycles > latency_beat_worst)
            latency_beat_worst = cycles;
        end else begin
          latency_packets[packet].alone = 1'b0;
        end
        latency_packets[packet].last_beat = latency_accepted[latency_takes];
        latency_packets[packet].complete = 1'b1;
      end
      latency_takes++;
    end
  end

  // Time each summary and echo from its packet's last beat to the edge that presents it
  logic latency_last_valid = 1'b0;
  logic latency_last_taken = 1'b0;
  realtime latency_edge = 0.0;

  always @(posedge clk_core)
    latency_edge = $realtime;

  always @(negedge clk_core) begin
    if (rec_valid && (!latency_last_valid || latency_last_taken) && rec_data[63:62] >= 2'd2) begin
      automatic int key = {rec_data[61:58], rec_data[57:50]};
      automatic bit summary = rec_data[63:62] == 2'd2;
      automatic real cycles = (latency_edge - latency_packets[key].last_beat) / core_period;
      if (latency_packets[key].complete && latency_packets[key].alone) begin
        if (summary) begin
          latency_summaries++;
          if (cycles > latency_summary_worst)
            latency_summary_worst = cycles;
        end else begin
          latency_echoes++;
          if (cycles > latency_echo_worst)
            latency_echo_worst = cycles;
        end
      end
      foreach (latency_open[index])
        if (latency_open[index] == key) begin
          latency_open.delete(index);
          if (summary)
            latency_open_histograms--;
          else
            latency_open_configs--;
          break;
        end
      latency_packets[key].complete = 1'b0;
    end
    latency_last_valid = rec_valid;
    latency_last_taken = rec_valid && rec_ready;
  end

  final
    $display("LATENCY beat %0.2f over %0d, summary %0.2f over %0d, echo %0.2f over %0d",
             latency_beat_worst, latency_beats, latency_summary_worst, latency_summaries,
             latency_echo_worst, latency_echoes);
