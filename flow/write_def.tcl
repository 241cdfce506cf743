# Stage database to DEF and netlist

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Write the netlist that the equivalence check reads
if { [info exists ::env(STAGE_VERILOG)] } {
  write_verilog $::env(STAGE_VERILOG)
}
