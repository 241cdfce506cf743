# Rainfall-HDP sign-off, outline A with ECO 3, the block revision in INFO

include = "signoff/rainfall_hdp.common.toml"
name = "rainfall_hdp-a-eco3"
design = "eco/design_eco3.json"

[files]
synth = "build/eco3/syn/rainfall_hdp.v"
def = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco3/6_final.def"
gds = "build/flow/results/sky130hd/rainfall_hdp/outline_a_eco3/6_final.gds"
