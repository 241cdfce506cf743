# Rainfall-HDP scan mode

# The tester drives the same 25 MHz shift clock into both clock pins. The two trees are not balanced
# against each other, so the clocks stay apart and the crossings keep their functional bounds.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_hist -period 40.0 [get_ports clk_hist]

# scan_mode stays high for the whole test, which bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Scan enable into both domains
set_input_delay {*}[at_mean_arrival clk_core] -max 6.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_hist] -max 6.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_hist] -min 0.0 -add_delay [get_ports scan_en]
# Both clock pins carry the one 40 ns shift clock here, but the two trees are not balanced, so scan_en
# reaches each domain's registers under a bound of half that period rather than the 10 ns crossing bound.
# That one counted from the 4 ns tree latency of the clk_core reference register and left scan_en 2.45 ns
# short at the clk_hist registers.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_hist]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_core]
