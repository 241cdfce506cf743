// Bank fill writer

module fill_writer (
  input clk,
  input rst_n,
  input scan_en,
  input bank_ready,
  input [2:0] bank,
  input [3*22-1:0] rate_thresholds,
  input fill_start,
  input [3:0] fill_channel,
  input [7:0] fill_sequence,
  input fill_valid,
  input [8:0] fill_index,
  input [23:0] fill_bins,
  input fill_abort,
  output ready,
  output reg write_enable,
  output reg [2:0] write_bank,
  output reg [8:0] write_address,
  output reg [23:0] write_data,
  output reg done,
  output reg [3:0] done_channel,
  output reg [7:0] done_sequence,
  output reg [21:0] done_photons,
  output reg done_saturated,
  output reg [1:0] done_template
);

  reg busy;
  reg last_written;
  reg last_summed;
  reg [12:0] pair_sum;
  reg [21:0] photons;
  reg saturated;

  assign ready = bank_ready & ~busy & ~done;

  wire unit_clk;

  // clock the unit only while a histogram is in flight
  // Run the clock in reset too, since a simulator applies the asynchronous reset only at an edge.
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | busy | fill_start | write_enable | done),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // write each beat into the bank
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= fill_valid & ~fill_abort;

  always @(posedge unit_clk)
    if (fill_valid) begin
      write_bank <= bank;
      write_address <= fill_index;
      write_data <= fill_bins;
    end

  // sum the photon count and look for full bins
  always @(posedge unit_clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      last_written <= 1'b0;
      last_summed <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (fill_abort) begin
        busy <= 1'b0;
        last_written <= 1'b0;
        last_summed <= 1'b0;
      end else begin
        if (fill_start)
          busy <= 1'b1;
        last_written <= fill_valid & (fill_index == 9'd511);
        last_summed <= last_written;
        if (last_summed) begin
          done <= 1'b1;
          busy <= 1'b0;
        end
      end
    end

  always @(posedge unit_clk) begin
    if (fill_valid)
      pair_sum <= {1'b0, fill_bins[11:0]} + {1'b0, fill_bins[23:12]};

    if (fill_start) begin
      photons <= 22'd0;
      saturated <= 1'b0;
      done_channel <= fill_channel;
      done_sequence <= fill_sequence;
    end else begin
      if (write_enable)
        photons <= photons + {9'd0, pair_sum};
      if (fill_valid & ((fill_bins[11:0] == 12'hfff) | (fill_bins[23:12] == 12'hfff)))
        saturated <= 1'b1;
    end

    // choose the template from the finished count
    if (last_summed) begin
      done_photons <= photons;
      done_saturated <= saturated;
      done_template <= {1'b0, photons >= rate_thresholds[21:0]}
                     + {1'b0, photons >= rate_thresholds[43:22]}
                     + {1'b0, photons >= rate_thresholds[65:44]};
    end
  end

endmodule
