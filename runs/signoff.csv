name,figure,value
azeq_chan,cell_area_um2,528244
azeq_chan,core_area_um2,1.30272e+06
azeq_chan,die_area_um2,1.32261e+06
azeq_chan,excepted_endpoints,0
azeq_chan,exceptions,2
azeq_chan,hold_slack_ns,0.038651
azeq_chan,period_ns,7.142
azeq_chan,power_mw,65.2568
azeq_chan,setup_slack_ns,0.177068
azeq_chan,synth_cells,29484
azeq_chan,timed_endpoints,22046
azeq_chan,wire_length_um,1.62396e+06
azeq_top,bench_fit_cycles,10975
azeq_top,bench_latency_cycles,279
azeq_top,bench_latency_spread_cycles,0
azeq_top,bench_line_cycles,256
azeq_top,cell_area_um2,575796
azeq_top,core_area_um2,7.91686e+06
azeq_top,die_area_um2,7.95443e+06
azeq_top,excepted_endpoints,1872
azeq_top,exceptions,14
azeq_top,hold_slack_ns,0.058084
azeq_top,max_delays_ns,57.142
azeq_top,period_ns,7.142
azeq_top,power_mw,309.811
azeq_top,setup_slack_ns,0.373507
azeq_top,synth_cells,27598
azeq_top,timed_endpoints,24082
azeq_top,wire_length_um,2.94646e+06
azeq_top_eco,bench_fit_cycles,10975
azeq_top_eco,bench_latency_cycles,279
azeq_top_eco,bench_latency_spread_cycles,0
azeq_top_eco,bench_line_cycles,256
azeq_top_eco,cell_area_um2,575796
azeq_top_eco,core_area_um2,7.91686e+06
azeq_top_eco,die_area_um2,7.95443e+06
azeq_top_eco,excepted_endpoints,1872
azeq_top_eco,exceptions,14
azeq_top_eco,hold_slack_ns,0.058298
azeq_top_eco,max_delays_ns,57.142
azeq_top_eco,period_ns,7.142
azeq_top_eco,power_mw,309.816
azeq_top_eco,setup_slack_ns,0.372527
azeq_top_eco,synth_cells,27638
azeq_top_eco,timed_endpoints,24116
azeq_top_eco,wire_length_um,2.95587e+06
