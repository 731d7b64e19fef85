name,figure,value
pje,bench_pause_cycles,34777
pje,bench_script_cycles,18357
pje,cell_area_um2,768756
pje,core_area_um2,3.67018e+06
pje,die_area_um2,3.74353e+06
pje,excepted_endpoints,4172
pje,exceptions,16
pje,hold_slack_ns,0.030694
pje,max_delays_ns,62.208
pje,period_ns,9.708
pje,power_mw,8.69229
pje,setup_slack_ns,1.64513
pje,synth_cells,31118
pje,timed_endpoints,31813
pje,wire_length_um,3.55051e+06
pje_120,bench_pause_cycles,36830
pje_120,bench_script_cycles,18357
pje_120,cell_area_um2,768756
pje_120,core_area_um2,3.67018e+06
pje_120,die_area_um2,3.74353e+06
pje_120,excepted_endpoints,4172
pje_120,exceptions,16
pje_120,hold_slack_ns,0.030694
pje_120,max_delays_ns,60.833
pje_120,period_ns,8.333
pje_120,power_mw,9.83772
pje_120,setup_slack_ns,0.312133
pje_120,synth_cells,31118
pje_120,timed_endpoints,31813
pje_120,wire_length_um,3.55051e+06
pje_eco,bench_pause_cycles,34708
pje_eco,bench_script_cycles,18357
pje_eco,cell_area_um2,761152
pje_eco,core_area_um2,3.67018e+06
pje_eco,die_area_um2,3.74353e+06
pje_eco,excepted_endpoints,4592
pje_eco,exceptions,16
pje_eco,hold_slack_ns,0.048019
pje_eco,max_delays_ns,62.208
pje_eco,period_ns,9.708
pje_eco,power_mw,10.4532
pje_eco,setup_slack_ns,0.932264
pje_eco,synth_cells,31133
pje_eco,timed_endpoints,31726
pje_eco,wire_length_um,3.68389e+06
