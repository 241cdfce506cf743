# Rainfall-HDP constraints for placement and routing

create_clock -name clk_core -period 11.90 [get_ports clk_core]
create_clock -name clk_hist -period 10.00 [get_ports clk_hist]

source [file join [file dirname [info script]] common.sdc]

# Test controls
# Both stay free here, unlike in the sign-off modes, so that the shift paths, the scan enable tree and the
# reset bypass are timed and repaired together with the functional paths. scan_mode is static in every mode,
# so clk_core alone times it.
set_input_delay {*}[at_mean_arrival clk_core] -max 6.0 [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_mode]
set_input_delay {*}[at_mean_arrival clk_core] -max 6.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_hist] -max 6.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_hist] -min 0.0 -add_delay [get_ports scan_en]
