# Rainfall-HDP sign-off, outline A with ECO 1, the CFAR reset values

include = "signoff/rainfall_hdp.common.toml"
name = "rainfall_hdp-a-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/syn/rainfall_hdp.v"
def = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco1/6_final.def"
gds = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco1/6_final.gds"

# Release 1.0's routed outline A with five registers replaced by ones of the other reset kind
[frozen]
start = "build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.def"
keep = ["pins", "outline", "placement"]
except = ["u_config.cfar_rank[3]*", "u_config.cfar_scale[4]*", "u_config.min_level[9]*",
  "u_config.min_level[11]*", "u_config.min_level[14]*"]
reason = "The ECO replaces the five registers whose reset value changes, by name, and keeps every other cell where release 1.0 placed it."

# outline A at 42% utilization on its L core, as in release 1.0
[[goal]]
figure = "die_area_um2"
max = 6583248

# The planned change: five registers replaced, no other cell moved or resized, and the 28 nets on the new
# registers' signal pins routed again with room for the neighbours that the router moves aside
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
