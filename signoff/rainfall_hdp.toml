# Rainfall-HDP sign-off, outline A

include = "signoff/rainfall_hdp.common.toml"
design = "design.json"
name = "rainfall_hdp-a"

[files]
synth = "build/syn/rainfall_hdp.v"
def = "build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.def"
gds = "build/flow/results/sky130hd/rainfall_hdp/outline_a/6_final.gds"
