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
sru_dual,bench_upscaled_per_kcycle,1000
sru_dual,cell_area_um2,14632.8
sru_dual,core_area_um2,42068.8
sru_dual,die_area_um2,43894
sru_dual,excepted_endpoints,566
sru_dual,exceptions,10
sru_dual,hold_slack_ns,0.007118
sru_dual,max_delays_ns,1.776
sru_dual,period_ns,0.943
sru_dual,power_mw,72.9323
sru_dual,setup_slack_ns,0.032316
sru_dual,synth_cells,86030
sru_dual,timed_endpoints,65587
sru_dual,wire_length_um,539690
