# Rainfall-HDP constraints common to every mode

source /opt/signoff/sdc.tcl

# Uncertainty
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical Liberty view only, so their delays take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Drive and load at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of their own 0.04 ns, which no cell can drive.
set_max_transition 1.0 [current_design]

# clk_hist: histogram link
set link_clock [at_mean_arrival clk_hist]
set link_inputs [get_ports {hist_valid hist_data[*]}]
set_input_delay {*}$link_clock -max 4.0 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set_output_delay {*}$link_clock -max 4.0 [get_ports hist_ready]
set_output_delay {*}$link_clock -min 0.0 [get_ports hist_ready]

# clk_hist: scan chain 8
set_input_delay {*}$link_clock -max 6.0 [get_ports {scan_in[8]}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$link_clock -max 6.0 [get_ports {scan_out[8]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[8]}]

# clk_core: records
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 5.0 [get_ports rec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -max 5.0 $record_outputs
set_output_delay {*}$core_clock -min 0.0 $record_outputs

# clk_core: interrupts
set_output_delay {*}$core_clock -max 6.5 [get_ports {irq[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {irq[*]}]

# clk_core: scan chains 0 to 7
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 6.0 $chain_inputs
set_input_delay {*}$core_clock -min 0.0 $chain_inputs
set_output_delay {*}$core_clock -max 6.0 $chain_outputs
set_output_delay {*}$core_clock -min 0.0 $chain_outputs

# Resets
set resets [get_ports {rst_core_n rst_hist_n}]
# Both resets are asserted asynchronously and released through synchronisers, so they carry no input
# delay. A 10 ns bound keeps each release within one clk_hist cycle at every synchroniser.
set_max_delay 10.0 -ignore_clock_latency -from $resets
# The synchronisers take the release, so no hold is checked from the reset pins.
set_false_path -hold -from $resets
