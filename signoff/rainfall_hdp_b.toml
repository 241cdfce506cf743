# Rainfall-HDP sign-off, outline B

include = "signoff/rainfall_hdp.common.toml"
design = "design.json"
name = "rainfall_hdp-b"

[files]
synth = "build/syn/rainfall_hdp.v"
def = "build/flow/results/sky130hd/rainfall_hdp/outline_b/6_final.def"
gds = "build/flow/results/sky130hd/rainfall_hdp/outline_b/6_final.gds"

# Outline B holds outline A's netlist. Only the clock trees, repair buffers and sizes may differ, and the
# north pins keep their edge and order while they move down with the edge.
[frozen]
start = "build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.def"
keep = ["logic", "pin_order"]
reason = "Outline B is the frozen netlist of outline A in the outline without the north band."

# outline B at 47% utilization on its L core: die bounding box of 2,799 x 2,131.68 um
[[goal]]
figure = "die_area_um2"
max = 5966572.32
