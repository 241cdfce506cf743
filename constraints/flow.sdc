# Rainfall-HDP constraints for placement and routing

create_clock -name clk_core -period 10.20 [get_ports clk_core]
create_clock -name clk_hist -period 10.00 [get_ports clk_hist]

source [file join [file dirname [info script]] common.sdc]

# Crossings between clk_hist and clk_core
# Setup across the clocks takes the functional bound. Hold across them stays timed, because in the scan
# mode one tester clock drives both pins, and the repair must meet that hold. With periods of 10.00 and
# 10.20 ns some edges of the two clocks coincide, so the hold check is the scan mode's.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_hist] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hist]

# Test controls
# scan_en stays free here, unlike in the sign-off modes, so that the shift paths and the scan enable tree are
# timed and repaired together with the functional paths.
set_input_delay {*}[at_mean_arrival clk_core] -max 6.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_hist] -max 6.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_hist] -min 0.0 -add_delay [get_ports scan_en]
# Each of the two scan_en budgets serves its own clock's registers only. Across the clocks the 10 ns
# crossing bound would count from the whole tree latency of the reference register (4 ns on clk_core),
# and no enable tree can meet that.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_hist]
set_false_path -from [get_clocks clk_hist] -through [get_ports scan_en] -to [get_clocks clk_core]

# scan_mode is static in every mode, so it is timed here with no input delay. As a 6 ns input of clk_core
# it put 12 ns of reset tree behind the bypass multiplexers onto a one-period recovery check that no sign-off
# mode has. A case analysis instead leaves the clears behind the bypass untimed for synthesis, which then
# gates no register enable. The scan mode times the bypass with scan_mode at 1 against the 40 ns shift clock.
set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_mode]
