name,figure,value
dragonera_ec,bench_block_cycles,1026
dragonera_ec,bench_latency_samples,96
dragonera_ec,cell_area_um2,886340
dragonera_ec,core_area_um2,3.03424e+06
dragonera_ec,die_area_um2,3.11114e+06
dragonera_ec,excepted_endpoints,7287
dragonera_ec,exceptions,44
dragonera_ec,hold_slack_ns,0.043503
dragonera_ec,latency_spread_samples,0
dragonera_ec,max_delays_ns,7
dragonera_ec,period_ns,8.333
dragonera_ec,power_mw,82.8759
dragonera_ec,setup_slack_ns,0.834361
dragonera_ec,synth_cells,48547
dragonera_ec,timed_endpoints,42886
dragonera_ec,wire_length_um,2.88622e+06
dragonera_ec-irq,bench_block_cycles,1026
dragonera_ec-irq,bench_latency_samples,96
dragonera_ec-irq,cell_area_um2,887017
dragonera_ec-irq,core_area_um2,3.03424e+06
dragonera_ec-irq,die_area_um2,3.11114e+06
dragonera_ec-irq,eco_cells_removed,0
dragonera_ec-irq,eco_cells_resized,0
dragonera_ec-irq,eco_nets_rerouted,99
dragonera_ec-irq,excepted_endpoints,7317
dragonera_ec-irq,exceptions,44
dragonera_ec-irq,hold_slack_ns,0.043503
dragonera_ec-irq,latency_spread_samples,0
dragonera_ec-irq,max_delays_ns,7
dragonera_ec-irq,period_ns,8.333
dragonera_ec-irq,power_mw,82.8965
dragonera_ec-irq,setup_slack_ns,0.833367
dragonera_ec-irq,synth_cells,48423
dragonera_ec-irq,timed_endpoints,42934
dragonera_ec-irq,wire_length_um,2.89265e+06
