name,figure,value
pje,bench_pause_cycles,34473
pje,bench_script_cycles,18357
pje,cell_area_um2,806044
pje,core_area_um2,3.67018e+06
pje,die_area_um2,3.74353e+06
pje,excepted_endpoints,4538
pje,exceptions,16
pje,hold_slack_ns,0.104714
pje,max_delays_ns,62.208
pje,period_ns,9.708
pje,power_mw,14.3836
pje,setup_slack_ns,1.20724
pje,synth_cells,32993
pje,timed_endpoints,31239
pje,wire_length_um,3.78651e+06
