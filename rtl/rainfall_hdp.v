// Rainfall-HDP top level

module rainfall_hdp #(
  parameter TAPS = 12,
  parameter GUARD = 3
) (
  input clk_core,
  input rst_core_n,
  input clk_hist,
  input rst_hist_n,
  input hist_valid,
  input [31:0] hist_data,
  output hist_ready,
  output rec_valid,
  output [63:0] rec_data,
  input rec_ready,
  output [3:0] irq,
  input scan_mode,
  input scan_en,
  input [8:0] scan_in,
  output [8:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = 9'd0;

  // synchronize the core reset release
  // Every clk_hist register belongs to the link FIFO's write side, which the link receiver resets itself.
  wire core_reset_synced;
  wire core_rst_n;

  sync_cell u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(1'b1),
    .q(core_reset_synced)
  );

  assign core_rst_n = scan_mode ? rst_core_n : core_reset_synced;

  // link receiver
  wire beat_valid;
  wire [31:0] beat_data;
  wire beat_take;
  wire link_reset;

  hist_link_rx u_link (
    .clk_hist(clk_hist),
    .rst_hist_n(rst_hist_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .hist_valid(hist_valid),
    .hist_data(hist_data),
    .hist_ready(hist_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .link_reset(link_reset)
  );

  // packet parser
  wire clear_busy;
  wire fill_ready;
  wire fill_start;
  wire [3:0] fill_channel;
  wire [7:0] fill_sequence;
  wire fill_valid;
  wire [8:0] fill_index;
  wire [23:0] fill_bins;
  wire fill_abort;
  wire config_request;
  wire config_write;
  wire [11:0] config_address;
  wire [23:0] config_value;
  wire [3:0] config_channel;
  wire [7:0] config_sequence;
  wire config_done;
  wire packet_error;

  packet_parser u_parser (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .link_reset(link_reset),
    .hold(clear_busy),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .fill_ready(fill_ready),
    .fill_start(fill_start),
    .fill_channel(fill_channel),
    .fill_sequence(fill_sequence),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_bins(fill_bins),
    .fill_abort(fill_abort),
    .config_request(config_request),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .config_channel(config_channel),
    .config_sequence(config_sequence),
    .config_done(config_done),
    .packet_error(packet_error)
  );

  // fill writer
  wire fill_bank_ready;
  wire [2:0] fill_bank;
  wire [3*22-1:0] rate_thresholds;
  wire fill_write;
  wire [2:0] fill_write_bank;
  wire [8:0] fill_write_address;
  wire [23:0] fill_write_data;
  wire fill_done;
  wire [3:0] done_channel;
  wire [7:0] done_sequence;
  wire [21:0] done_photons;
  wire done_saturated;
  wire [1:0] done_template;

  fill_writer u_fill (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_ready(fill_bank_ready),
    .bank(fill_bank),
    .rate_thresholds(rate_thresholds),
    .fill_start(fill_start),
    .fill_channel(fill_channel),
    .fill_sequence(fill_sequence),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_bins(fill_bins),
    .fill_abort(fill_abort),
    .ready(fill_ready),
    .write_enable(fill_write),
    .write_bank(fill_write_bank),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .done(fill_done),
    .done_channel(done_channel),
    .done_sequence(done_sequence),
    .done_photons(done_photons),
    .done_saturated(done_saturated),
    .done_template(done_template)
  );

  // bank roles
  wire queue_valid;
  wire pass_start;
  wire [2:0] pass_bank;
  wire [1:0] pass_template;
  wire [3:0] pass_channel;
  wire [7:0] pass_sequence;
  wire [21:0] pass_photons;
  wire pass_saturated;
  wire sub_start;
  wire sub_done;
  wire [2:0] sub_bank;

  bank_manager u_manager (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_bank_ready(fill_bank_ready),
    .fill_bank(fill_bank),
    .fill_done(fill_done),
    .fill_channel(done_channel),
    .fill_sequence(done_sequence),
    .fill_photons(done_photons),
    .fill_saturated(done_saturated),
    .fill_template(done_template),
    .queue_valid(queue_valid),
    .pass_start(pass_start),
    .pass_bank(pass_bank),
    .pass_template(pass_template),
    .pass_channel(pass_channel),
    .pass_sequence(pass_sequence),
    .pass_photons(pass_photons),
    .pass_saturated(pass_saturated),
    .sub_start(sub_start),
    .sub_done(sub_done),
    .sub_bank(sub_bank)
  );

  // first pass
  wire handoff_full;
  wire window_claim;
  wire pass_issue;
  wire [9:0] pass_index;
  wire pass_first;
  wire pass_last;

  first_pass #(
    .TAPS(TAPS),
    .GUARD(GUARD)
  ) u_first (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .queue_valid(queue_valid),
    .handoff_full(handoff_full),
    .window_claim(window_claim),
    .pass_start(pass_start),
    .issue(pass_issue),
    .index(pass_index),
    .first(pass_first),
    .last(pass_last)
  );

  // subtraction loop
  wire stream_done;
  wire [2:0] stream_count;
  wire stream_overflow;
  wire [4*10-1:0] stream_cells;
  wire [4*72-1:0] stream_outputs;
  wire win_cand;
  wire [9:0] win_cell;
  wire [71:0] win_outputs;
  wire win_done;
  wire [4*TAPS*8-1:0] coefficients;
  wire template_write;
  wire [4*20-1:0] gains;
  wire sub_read;
  wire sub_window;
  wire [9:0] sub_index;
  wire sub_first;
  wire sub_last;
  wire [9:0] window_lo;
  wire [9:0] window_hi;
  wire sub_write;
  wire [8:0] sub_write_address;
  wire [23:0] sub_write_data;
  wire [23:0] sub_data;
  wire list_active;
  wire list_final;
  wire [2:0] list_count;
  wire list_overflow;
  wire [3:0] amplitude_ready;
  wire [4*10-1:0] list_cells;
  wire [4*72-1:0] list_outputs;
  wire [4*16-1:0] list_amplitudes;
  wire [4*9-1:0] list_offsets;
  wire [3:0] list_refit;
  wire [3:0] list_channel;
  wire [7:0] list_sequence;
  wire [21:0] list_photons;
  wire list_saturated;
  wire [1:0] list_template;
  wire fit_done;

  subtract_loop #(
    .TAPS(TAPS),
    .GUARD(GUARD)
  ) u_subtract (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stream_done(stream_done),
    .stream_count(stream_count),
    .stream_overflow(stream_overflow),
    .stream_cells(stream_cells),
    .stream_outputs(stream_outputs),
    .win_cand(win_cand),
    .win_cell(win_cell),
    .win_outputs(win_outputs),
    .win_done(win_done),
    .pass_template(pass_template),
    .pass_channel(pass_channel),
    .pass_sequence(pass_sequence),
    .pass_photons(pass_photons),
    .pass_saturated(pass_saturated),
    .handoff_full(handoff_full),
    .sub_start(sub_start),
    .sub_done(sub_done),
    .coefficients(coefficients),
    .gains(gains),
    .read_valid(sub_read),
    .window_valid(sub_window),
    .address(sub_index),
    .window_first(sub_first),
    .window_last(sub_last),
    .window_claim(window_claim),
    .window_lo(window_lo),
    .window_hi(window_hi),
    .write_valid(sub_write),
    .write_address(sub_write_address),
    .write_data(sub_write_data),
    .read_data(sub_data),
    .list_active(list_active),
    .list_final(list_final),
    .list_count(list_count),
    .list_overflow(list_overflow),
    .amplitude_ready(amplitude_ready),
    .list_cells(list_cells),
    .list_outputs(list_outputs),
    .list_amplitudes(list_amplitudes),
    .list_offsets(list_offsets),
    .list_refit(list_refit),
    .list_channel(list_channel),
    .list_sequence(list_sequence),
    .list_photons(list_photons),
    .list_saturated(list_saturated),
    .list_template(list_template),
    .fit_done(fit_done)
  );

  // bank crossbar and memories
  wire [5:0] bank_write_enable;
  wire [6*9-1:0] bank_write_address;
  wire [6*24-1:0] bank_write_data;
  wire [5:0] bank_read_enable;
  wire [6*9-1:0] bank_read_address;
  wire [31:0] bank_dout_0;
  wire [31:0] bank_dout_1;
  wire [31:0] bank_dout_2;
  wire [31:0] bank_dout_3;
  wire [31:0] bank_dout_4;
  wire [31:0] bank_dout_5;
  wire det_valid;
  wire det_ctx;
  wire det_first;
  wire det_last;
  wire [9:0] det_index;
  wire [23:0] det_bins;
  wire [1:0] det_template;
  wire [9:0] det_lo;
  wire [9:0] det_hi;

  bank_xbar u_xbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_write(fill_write),
    .fill_bank(fill_write_bank),
    .fill_address(fill_write_address),
    .fill_data(fill_write_data),
    .sub_write(sub_write),
    .sub_bank(sub_bank),
    .sub_write_address(sub_write_address),
    .sub_write_data(sub_write_data),
    .pass_issue(pass_issue),
    .pass_bank(pass_bank),
    .pass_index(pass_index),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pass_template(pass_template),
    .sub_read(sub_read),
    .sub_window(sub_window),
    .sub_index(sub_index),
    .sub_first(sub_first),
    .sub_last(sub_last),
    .window_template(list_template),
    .window_lo(window_lo),
    .window_hi(window_hi),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data({bank_dout_5[23:0], bank_dout_4[23:0], bank_dout_3[23:0], bank_dout_2[23:0], bank_dout_1[23:0], bank_dout_0[23:0]}),
    .det_valid(det_valid),
    .det_ctx(det_ctx),
    .det_first(det_first),
    .det_last(det_last),
    .det_index(det_index),
    .det_bins(det_bins),
    .det_template(det_template),
    .det_lo(det_lo),
    .det_hi(det_hi),
    .sub_data(sub_data)
  );

  bank_ram u_bank0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[0*9 +: 9]),
    .write_data(bank_write_data[0*24 +: 24]),
    .read_enable(bank_read_enable[0]),
    .read_address(bank_read_address[0*9 +: 9]),
    .read_data(bank_dout_0)
  );

  bank_ram u_bank1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[1*9 +: 9]),
    .write_data(bank_write_data[1*24 +: 24]),
    .read_enable(bank_read_enable[1]),
    .read_address(bank_read_address[1*9 +: 9]),
    .read_data(bank_dout_1)
  );

  bank_ram u_bank2 (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_enable(bank_write_enable[2]),
    .write_address(bank_write_address[2*9 +: 9]),
    .write_data(bank_write_data[2*24 +: 24]),
    .read_enable(bank_read_enable[2]),
    .read_address(bank_read_address[2*9 +: 9]),
    .read_data(bank_dout_2)
  );

  bank_ram u_bank3 (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_enable(bank_write_enable[3]),
    .write_address(bank_write_address[3*9 +: 9]),
    .write_data(bank_write_data[3*24 +: 24]),
    .read_enable(bank_read_enable[3]),
    .read_address(bank_read_address[3*9 +: 9]),
    .read_data(bank_dout_3)
  );

  bank_ram u_bank4 (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_enable(bank_write_enable[4]),
    .write_address(bank_write_address[4*9 +: 9]),
    .write_data(bank_write_data[4*24 +: 24]),
    .read_enable(bank_read_enable[4]),
    .read_address(bank_read_address[4*9 +: 9]),
    .read_data(bank_dout_4)
  );

  bank_ram u_bank5 (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_enable(bank_write_enable[5]),
    .write_address(bank_write_address[5*9 +: 9]),
    .write_data(bank_write_data[5*24 +: 24]),
    .read_enable(bank_read_enable[5]),
    .read_address(bank_read_address[5*9 +: 9]),
    .read_data(bank_dout_5)
  );

  // detection datapath
  wire [3:0] cfar_rank;
  wire [7:0] cfar_scale;
  wire [23:0] min_level;
  wire detect_busy;

  detect_pipe #(
    .TAPS(TAPS),
    .GUARD(GUARD)
  ) u_detect (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .coefficients(coefficients),
    .template_write(template_write),
    .cfar_rank(cfar_rank),
    .cfar_scale(cfar_scale),
    .min_level(min_level),
    .in_valid(det_valid),
    .in_ctx(det_ctx),
    .in_first(det_first),
    .in_last(det_last),
    .in_index(det_index),
    .in_bins(det_bins),
    .in_template(det_template),
    .in_lo(det_lo),
    .in_hi(det_hi),
    .stream_done(stream_done),
    .stream_count(stream_count),
    .stream_overflow(stream_overflow),
    .stream_cells(stream_cells),
    .stream_outputs(stream_outputs),
    .win_cand(win_cand),
    .win_cell(win_cell),
    .win_outputs(win_outputs),
    .win_done(win_done),
    .busy(detect_busy)
  );

  // fit
  wire fit_walk_read;
  wire [9:0] fit_walk_address;
  wire [7:0] walk_read_data;
  wire record_full;
  wire fit_push;
  wire [63:0] fit_record;
  wire summary;

  fit_unit u_fit (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_active(list_active),
    .list_final(list_final),
    .list_count(list_count),
    .list_overflow(list_overflow),
    .amplitude_ready(amplitude_ready),
    .list_cells(list_cells),
    .list_outputs(list_outputs),
    .list_amplitudes(list_amplitudes),
    .list_offsets(list_offsets),
    .list_refit(list_refit),
    .list_channel(list_channel),
    .list_sequence(list_sequence),
    .list_photons(list_photons),
    .list_saturated(list_saturated),
    .list_template(list_template),
    .fit_done(fit_done),
    .walk_read(fit_walk_read),
    .walk_address(fit_walk_address),
    .walk_data(walk_read_data),
    .record_full(record_full),
    .record_push(fit_push),
    .record_data(fit_record),
    .summary(summary)
  );

  // configuration registers and walk table
  wire echo_push;
  wire [63:0] echo_record;
  wire walk_read_enable;
  wire [9:0] walk_read_address;
  wire walk_write_enable;
  wire [9:0] walk_write_address;
  wire [7:0] walk_write_data;
  wire histogram_accepted = fill_valid & (fill_index == 9'd511);

  config_regs #(
    .TAPS(TAPS),
    .GUARD(GUARD)
  ) u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(config_request),
    .request_write(config_write),
    .request_address(config_address),
    .request_value(config_value),
    .request_channel(config_channel),
    .request_sequence(config_sequence),
    .request_done(config_done),
    .histogram_accepted(histogram_accepted),
    .summary(summary),
    .summary_record(fit_record),
    .packet_error(packet_error),
    .record_full(record_full),
    .echo_push(echo_push),
    .echo_record(echo_record),
    .clear_busy(clear_busy),
    .fit_walk_read(fit_walk_read),
    .fit_walk_address(fit_walk_address),
    .walk_read_enable(walk_read_enable),
    .walk_read_address(walk_read_address),
    .walk_read_data(walk_read_data),
    .walk_write_enable(walk_write_enable),
    .walk_write_address(walk_write_address),
    .walk_write_data(walk_write_data),
    .coefficients(coefficients),
    .template_write(template_write),
    .cfar_rank(cfar_rank),
    .cfar_scale(cfar_scale),
    .min_level(min_level),
    .rate_thresholds(rate_thresholds),
    .gains(gains),
    .irq(irq)
  );

  walk_ram u_walk (
    .clk(clk_core),
    .scan_en(scan_en),
    .write_enable(walk_write_enable),
    .write_address(walk_write_address),
    .write_data(walk_write_data),
    .read_enable(walk_read_enable),
    .read_address(walk_read_address),
    .read_data(walk_read_data)
  );

  // record output
  record_out u_record (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fit_push(fit_push),
    .fit_record(fit_record),
    .echo_push(echo_push),
    .echo_record(echo_record),
    .full(record_full),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready)
  );

endmodule
