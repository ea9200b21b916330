name,figure,value
ipfb,bench_idle_from_ns,4186
ipfb,bench_idle_to_ns,4886
ipfb,bench_pair_cycles,2458
ipfb,cell_area_um2,10499.2
ipfb,core_area_um2,34137.3
ipfb,die_area_um2,35798.7
ipfb,excepted_endpoints,628
ipfb,exceptions,14
ipfb,hold_slack_ns,0.007924
ipfb,max_delays_ns,1.6
ipfb,period_ns,1
ipfb,power_mw,147.769
ipfb,setup_slack_ns,0.025158
ipfb,synth_cells,74599
ipfb,timed_endpoints,39014
ipfb,wire_length_um,396943
