name,figure,value
pje,bench_pause_cycles,34473
pje,bench_script_cycles,18357
pje,cell_area_um2,729946
pje,core_area_um2,3.67018e+06
pje,die_area_um2,3.74353e+06
pje,excepted_endpoints,4540
pje,exceptions,16
pje,hold_slack_ns,0.076457
pje,max_delays_ns,62.208
pje,period_ns,9.708
pje,power_mw,10.8127
pje,setup_slack_ns,1.26397
pje,synth_cells,30964
pje,timed_endpoints,31566
pje,wire_length_um,3.25897e+06
