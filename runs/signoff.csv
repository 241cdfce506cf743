name,figure,value
rainfall_hdp-a,bench_cycles_per_histogram,694
rainfall_hdp-a,cell_area_um2,482166
rainfall_hdp-a,core_area_um2,6.47763e+06
rainfall_hdp-a,die_area_um2,6.58325e+06
rainfall_hdp-a,excepted_endpoints,2598
rainfall_hdp-a,exceptions,9
rainfall_hdp-a,hold_slack_ns,0.092205
rainfall_hdp-a,max_delays_ns,10
rainfall_hdp-a,period_ns,10.2
rainfall_hdp-a,power_mw,56.7106
rainfall_hdp-a,setup_slack_ns,0.163082
rainfall_hdp-a,synth_cells,32693
rainfall_hdp-a,timed_endpoints,43311
rainfall_hdp-a,wire_length_um,2.85765e+06
rainfall_hdp-b,bench_cycles_per_histogram,694
rainfall_hdp-b,cell_area_um2,476215
rainfall_hdp-b,core_area_um2,5.8654e+06
rainfall_hdp-b,die_area_um2,5.96657e+06
rainfall_hdp-b,excepted_endpoints,2598
rainfall_hdp-b,exceptions,9
rainfall_hdp-b,hold_slack_ns,0.085016
rainfall_hdp-b,max_delays_ns,10
rainfall_hdp-b,period_ns,10.2
rainfall_hdp-b,power_mw,56.7642
rainfall_hdp-b,setup_slack_ns,0.196994
rainfall_hdp-b,synth_cells,32693
rainfall_hdp-b,timed_endpoints,43311
rainfall_hdp-b,wire_length_um,2.9827e+06
