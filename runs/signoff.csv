name,figure,value
sru,bench_upscaled_per_kcycle,1000
sru,cell_area_um2,11058.5
sru,core_area_um2,30916.1
sru,die_area_um2,32487.5
sru,excepted_endpoints,566
sru,exceptions,10
sru,hold_slack_ns,0.003488
sru,max_delays_ns,0.943
sru,period_ns,0.943
sru,power_mw,51.0472
sru,setup_slack_ns,0.034716
sru,synth_cells,65632
sru,timed_endpoints,49663
sru,wire_length_um,419884
