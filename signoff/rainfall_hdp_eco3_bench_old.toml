# Rainfall-HDP, release 1.1's testbench and cases on release 1.2's RTL

# Only the bench is run with this configuration, and it must fail at the INFO read-back, because release
# 1.1's bench expects revision 0x01 there.
include = "signoff/rainfall_hdp.common.toml"
name = "rainfall_hdp-a-eco3-bench-old"
design = "eco/design_eco3_bench_old.json"
