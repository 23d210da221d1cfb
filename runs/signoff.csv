name,figure,value
azeq_chan,cell_area_um2,604914
azeq_chan,core_area_um2,1.42256e+06
azeq_chan,die_area_um2,1.44144e+06
azeq_chan,excepted_endpoints,0
azeq_chan,exceptions,2
azeq_chan,hold_slack_ns,0.082138
azeq_chan,period_ns,7.142
azeq_chan,power_mw,81.1366
azeq_chan,setup_slack_ns,0.135623
azeq_chan,synth_cells,33421
azeq_chan,timed_endpoints,26922
azeq_chan,wire_length_um,1.77685e+06
azeq_top,bench_fit_cycles,10975
azeq_top,bench_latency_cycles,279
azeq_top,bench_latency_spread_cycles,0
azeq_top,bench_line_cycles,256
azeq_top,cell_area_um2,658620
azeq_top,core_area_um2,8.57739e+06
azeq_top,die_area_um2,8.62056e+06
azeq_top,excepted_endpoints,1840
azeq_top,exceptions,14
azeq_top,hold_slack_ns,0.052779
azeq_top,max_delays_ns,57.142
azeq_top,period_ns,7.142
azeq_top,power_mw,379.445
azeq_top,setup_slack_ns,0.108442
azeq_top,synth_cells,31639
azeq_top,timed_endpoints,29682
azeq_top,wire_length_um,3.13351e+06
