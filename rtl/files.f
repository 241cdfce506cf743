rtl/sync_cell.v
rtl/clock_gate.v
rtl/tie_cell.v
rtl/bank_ram.v
rtl/walk_ram.v
rtl/hist_link_rx.v
rtl/packet_parser.v
rtl/fill_writer.v
rtl/bank_manager.v
rtl/bank_xbar.v
rtl/first_pass.v
rtl/subtract_loop.v
rtl/matched_filter.v
rtl/os_cfar.v
rtl/peak_select.v
rtl/detect_pipe.v
rtl/seq_divider.v
rtl/fit_unit.v
rtl/config_regs.v
rtl/record_out.v
rtl/rainfall_hdp.v
