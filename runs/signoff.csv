name,figure,value
ipfb,bench_idle_from_ns,4186
ipfb,bench_idle_to_ns,4886
ipfb,bench_pair_cycles,2458
ipfb,cell_area_um2,10508.4
ipfb,core_area_um2,33885.3
ipfb,die_area_um2,35540.7
ipfb,excepted_endpoints,628
ipfb,exceptions,14
ipfb,hold_slack_ns,0.007991
ipfb,max_delays_ns,1.6
ipfb,period_ns,1
ipfb,power_mw,147.79
ipfb,setup_slack_ns,0.019696
ipfb,synth_cells,74599
ipfb,timed_endpoints,39014
ipfb,wire_length_um,397740
