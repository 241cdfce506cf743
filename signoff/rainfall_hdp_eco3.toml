# Rainfall-HDP sign-off, outline A with ECO 3, the block revision in INFO

include = "signoff/rainfall_hdp.common.toml"
name = "rainfall_hdp-a-eco3"
design = "eco/design_eco3.json"

[files]
synth = "build/eco3/syn/rainfall_hdp.v"
def = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco3/6_final.def"
gds = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco3/6_final.gds"

# ECO 2's routed outline A with the revision byte on spare multiplexers: connections alone change
[frozen]
start = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco2/6_final.def"
keep = ["pins", "outline", "placement", "base_layers"]

# outline A at 42% utilization on its L core, as in release 1.1
[[goal]]
figure = "die_area_um2"
max = 6583248

# The planned change: no cell added, removed, moved or resized. Eight multiplexers take a FIFO column's
# source, a select net and a tie output each, so the eight sources, eight new nets, the select net, the
# nets of the spare buffers that carry it and the tie nets of up to six clusters are routed again, with
# room for the neighbours that the router moves aside.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
