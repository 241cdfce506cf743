# Rainfall-HDP, release 1.2's testbench and cases on the RTL of release 2.0

# Only the bench is run with this configuration, and it must fail at the INFO read, because release 1.2's
# bench expects revision 0x12 there.
include = "signoff/rainfall_hdp.common.toml"
name = "rainfall_hdp-a-bench-1-2"
design = "design_bench_1_2.json"
