name,figure,value
rainfall_hdp-a,bench_cycles_per_histogram,694
rainfall_hdp-a,cell_area_um2,462662
rainfall_hdp-a,core_area_um2,6.47763e+06
rainfall_hdp-a,die_area_um2,6.58325e+06
rainfall_hdp-a,excepted_endpoints,28867
rainfall_hdp-a,exceptions,11
rainfall_hdp-a,hold_slack_ns,0.092211
rainfall_hdp-a,max_delays_ns,30
rainfall_hdp-a,period_ns,11.9
rainfall_hdp-a,power_mw,57.8147
rainfall_hdp-a,setup_slack_ns,0.194231
rainfall_hdp-a,synth_cells,28014
rainfall_hdp-a,timed_endpoints,45542
rainfall_hdp-a,wire_length_um,2.76082e+06
rainfall_hdp-b,bench_cycles_per_histogram,694
rainfall_hdp-b,cell_area_um2,468693
rainfall_hdp-b,core_area_um2,5.8654e+06
rainfall_hdp-b,die_area_um2,5.96657e+06
rainfall_hdp-b,excepted_endpoints,28867
rainfall_hdp-b,exceptions,11
rainfall_hdp-b,hold_slack_ns,0.086535
rainfall_hdp-b,max_delays_ns,30
rainfall_hdp-b,period_ns,11.9
rainfall_hdp-b,power_mw,58.568
rainfall_hdp-b,setup_slack_ns,0.118753
rainfall_hdp-b,synth_cells,28014
rainfall_hdp-b,timed_endpoints,45542
rainfall_hdp-b,wire_length_um,3.03556e+06
