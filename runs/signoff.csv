name,figure,value
sru,bench_upscaled_per_kcycle,1000
sru,cell_area_um2,10811.3
sru,core_area_um2,30916.1
sru,die_area_um2,32487.5
sru,excepted_endpoints,566
sru,exceptions,10
sru,hold_slack_ns,0.005698
sru,max_delays_ns,0.833
sru,period_ns,0.833
sru,power_mw,54.9692
sru,setup_slack_ns,0.030052
sru,synth_cells,64973
sru,timed_endpoints,49663
sru,wire_length_um,397998.8
