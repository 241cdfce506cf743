name,figure,value
rainfall_hdp-a,bench_cycles_per_histogram,694
rainfall_hdp-a,cell_area_um2,447887
rainfall_hdp-a,core_area_um2,6.47763e+06
rainfall_hdp-a,die_area_um2,6.58325e+06
rainfall_hdp-a,excepted_endpoints,27173
rainfall_hdp-a,exceptions,11
rainfall_hdp-a,hold_slack_ns,0.050106
rainfall_hdp-a,max_delays_ns,30
rainfall_hdp-a,period_ns,11.9
rainfall_hdp-a,power_mw,51.8134
rainfall_hdp-a,setup_slack_ns,0.3507
rainfall_hdp-a,synth_cells,28073
rainfall_hdp-a,timed_endpoints,42687
rainfall_hdp-a,wire_length_um,2.75401e+06
rainfall_hdp-b,bench_cycles_per_histogram,694
rainfall_hdp-b,cell_area_um2,446383
rainfall_hdp-b,core_area_um2,5.8654e+06
rainfall_hdp-b,die_area_um2,5.96657e+06
rainfall_hdp-b,excepted_endpoints,27171
rainfall_hdp-b,exceptions,11
rainfall_hdp-b,hold_slack_ns,0.088388
rainfall_hdp-b,max_delays_ns,30
rainfall_hdp-b,period_ns,11.9
rainfall_hdp-b,power_mw,51.9813
rainfall_hdp-b,setup_slack_ns,0.882996
rainfall_hdp-b,synth_cells,28073
rainfall_hdp-b,timed_endpoints,42686
rainfall_hdp-b,wire_length_um,2.81904e+06
