name,figure,value
sru,bench_upscaled_per_kcycle,1000
sru,cell_area_um2,10897.2
sru,core_area_um2,30916.1
sru,die_area_um2,32487.5
sru,excepted_endpoints,566
sru,exceptions,10
sru,hold_slack_ns,0.007442
sru,max_delays_ns,0.943
sru,period_ns,0.943
sru,power_mw,57.3441
sru,setup_slack_ns,0.038419
sru,synth_cells,64269
sru,timed_endpoints,49649
sru,wire_length_um,401758
sru_eco,bench_upscaled_per_kcycle,1000
sru_eco,cell_area_um2,10897.2
sru_eco,core_area_um2,30916.1
sru_eco,die_area_um2,32487.5
sru_eco,excepted_endpoints,566
sru_eco,exceptions,10
sru_eco,hold_slack_ns,0.007442
sru_eco,max_delays_ns,0.943
sru_eco,period_ns,0.943
sru_eco,power_mw,57.346
sru_eco,setup_slack_ns,0.03842
sru_eco,synth_cells,65875
sru_eco,timed_endpoints,49651
sru_eco,wire_length_um,402149
