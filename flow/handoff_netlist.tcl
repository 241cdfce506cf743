# Netlist with supply pins

read_db $::env(STAGE_DB)
write_verilog -include_pwr_gnd $::env(SUPPLY_VERILOG)
