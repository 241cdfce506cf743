# Rainfall-HDP functional mode

create_clock -name clk_core -period 10.20 [get_ports clk_core]
create_clock -name clk_hist -period 10.00 [get_ports clk_hist]

# Scan is idle in operation, so both test controls are held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
