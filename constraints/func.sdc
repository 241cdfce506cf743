# Rainfall-HDP functional mode

create_clock -name clk_core -period 10.20 [get_ports clk_core]
create_clock -name clk_hist -period 10.00 [get_ports clk_hist]

# Scan is idle in operation, so both test controls are held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Crossings between clk_hist and clk_core
# Only the link FIFO's Gray pointers, its words and the three flags of its flush handshake cross, each into
# a sync_cell or under a synchronised pointer. The 10 ns bound, one clk_hist period, lets at most one
# pointer bit change within a sampling window.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_hist] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hist]
# The two clocks are asynchronous in operation, so hold between their trees means nothing at a synchroniser.
set_false_path -hold -from [get_clocks clk_hist] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hist]
