name,figure,value
ipfb,bench_idle_from_ns,4186
ipfb,bench_idle_to_ns,4886
ipfb,bench_pair_cycles,2458
ipfb,cell_area_um2,10572.6
ipfb,core_area_um2,35026.4
ipfb,die_area_um2,36709.1
ipfb,excepted_endpoints,628
ipfb,exceptions,14
ipfb,hold_slack_ns,0.004591
ipfb,max_delays_ns,1.6
ipfb,period_ns,1
ipfb,power_mw,147.502
ipfb,setup_slack_ns,0.019535
ipfb,synth_cells,72940
ipfb,timed_endpoints,39010
ipfb,wire_length_um,371281
