name,figure,value
sru,bench_upscaled_per_kcycle,1000
sru,cell_area_um2,10579.2
sru,core_area_um2,30916.1
sru,die_area_um2,32487.5
sru,excepted_endpoints,566
sru,exceptions,10
sru,hold_slack_ns,0.00746
sru,max_delays_ns,0.943
sru,period_ns,0.943
sru,power_mw,55.9025
sru,setup_slack_ns,0.039871
sru,synth_cells,64501
sru,timed_endpoints,49649
sru,wire_length_um,383846
