# Shift-test SDF of the final netlist

# Load one corner's cells and the macros
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design rainfall_hdp -no_black_boxes
read_spef $::env(SDF_SPEF)

# Drive and load the ports as the constraints do
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Write the delays
# No clocks or port budgets are read, because the delays of cells and wires do not depend on them.
write_sdf -divider . -digits 4 $::env(SDF_OUT)
puts "Wrote $::env(SDF_OUT)"
