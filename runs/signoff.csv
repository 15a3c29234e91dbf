name,figure,value
cavity_feedforward,bench_cycles,139541
cavity_feedforward,bench_samples_per_cycle,1
cavity_feedforward,bench_trip_latency_cycles,11
cavity_feedforward,bench_update_cycles,1064
cavity_feedforward,cell_area_um2,815631
cavity_feedforward,core_area_um2,5.48779e+06
cavity_feedforward,die_area_um2,5.5923e+06
cavity_feedforward,excepted_endpoints,8034
cavity_feedforward,exceptions,16
cavity_feedforward,hold_slack_ns,0.097866
cavity_feedforward,max_delays_ns,37.307
cavity_feedforward,period_ns,12.307
cavity_feedforward,power_mw,158.332
cavity_feedforward,setup_slack_ns,0.14964
cavity_feedforward,synth_cells,69790
cavity_feedforward,timed_endpoints,53016
cavity_feedforward,wire_length_um,5.30617e+06
