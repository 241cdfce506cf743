name,figure,value
rainfall_hdp-a,bench_cycles_per_histogram,657
rainfall_hdp-a,cell_area_um2,422823
rainfall_hdp-a,core_area_um2,6.47763e+06
rainfall_hdp-a,die_area_um2,6.58325e+06
rainfall_hdp-a,hold_slack_ns,0.088057
rainfall_hdp-a,period_ns,11.9
rainfall_hdp-a,power_mw,56.4354
rainfall_hdp-a,setup_slack_ns,0.263197
rainfall_hdp-a,synth_cells,25802
rainfall_hdp-a,wire_length_um,2.51664e+06
