# Rainfall-HDP scan mode

# The tester drives the same 25 MHz shift clock into both clock pins, so clk_hist is that clock here, taken
# as a copy of clk_core at its own pin with no offset. Setup and hold between the two domains are then timed
# like any other, each side with its own tree latency.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_generated_clock -name clk_hist -source [get_ports clk_core] -divide_by 1 [get_ports clk_hist]

# scan_mode stays high for the whole test, which bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Scan enable into both domains
# The shift clock reaches the clk_hist registers about 2 ns before the clk_core ones, so scan_en counts from
# the later clk_core arrival, and may change only once the edge has passed every register.
set_input_delay {*}[at_mean_arrival clk_core] -max 6.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
