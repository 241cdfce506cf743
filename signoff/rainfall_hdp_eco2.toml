# Rainfall-HDP sign-off, outline A with ECO 2, spare cells on release 1.1

include = "signoff/rainfall_hdp.common.toml"
name = "rainfall_hdp-a-eco2"
design = "eco/design.json"

[files]
synth = "build/eco1/syn/rainfall_hdp.v"
def = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco2/6_final.def"
gds = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco2/6_final.gds"

# Release 1.1's routed outline A with spare clusters in its filler sites
[frozen]
start = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco1/6_final.def"
keep = ["pins", "outline", "placement"]

# outline A at 42% utilization on its L core, as in release 1.1
[[goal]]
figure = "die_area_um2"
max = 6583248

# The planned change: 60 clusters of 17 spare cells and a tie cell, no existing cell moved, resized or
# removed, and the two tie nets of each cluster routed, with two neighbours for each tie net that the router
# moves aside. The first plan allowed one (240 nets), and the first layout rerouted 277 nets on outline A and
# 278 on B, of which 157 and 160 were neighbours (runs/r17_spares_revision.rst).
[[goal]]
figure = "cells_added"
max = 1080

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
max = 360
