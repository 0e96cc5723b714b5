name,figure,value
sru,bench_upscaled_per_kcycle,1000
sru,cell_area_um2,10881.9
sru,core_area_um2,30916.1
sru,die_area_um2,32487.5
sru,excepted_endpoints,566
sru,exceptions,10
sru,hold_slack_ns,0.007442
sru,max_delays_ns,0.943
sru,period_ns,0.943
sru,power_mw,57.5107
sru,setup_slack_ns,0.038419
sru,synth_cells,64269
sru,timed_endpoints,49649
sru,wire_length_um,401314
