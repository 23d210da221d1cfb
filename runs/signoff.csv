name,figure,value
azeq_chan,cell_area_um2,546456
azeq_chan,core_area_um2,1.30272e+06
azeq_chan,die_area_um2,1.32261e+06
azeq_chan,excepted_endpoints,0
azeq_chan,exceptions,2
azeq_chan,hold_slack_ns,0.040057
azeq_chan,period_ns,7.142
azeq_chan,power_mw,76.3364
azeq_chan,setup_slack_ns,0.293332
azeq_chan,synth_cells,28777
azeq_chan,timed_endpoints,25036
azeq_chan,wire_length_um,1.52169e+06
azeq_top,bench_fit_cycles,10975
azeq_top,bench_latency_cycles,279
azeq_top,bench_latency_spread_cycles,0
azeq_top,bench_line_cycles,256
azeq_top,cell_area_um2,580534
azeq_top,core_area_um2,7.91686e+06
azeq_top,die_area_um2,7.95443e+06
azeq_top,excepted_endpoints,1840
azeq_top,exceptions,14
azeq_top,hold_slack_ns,0.062385
azeq_top,max_delays_ns,57.142
azeq_top,period_ns,7.142
azeq_top,power_mw,350.991
azeq_top,setup_slack_ns,0.161045
azeq_top,synth_cells,27299
azeq_top,timed_endpoints,24790
azeq_top,wire_length_um,3.11138e+06
