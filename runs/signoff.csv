name,figure,value
dragonera_ec,bench_block_cycles,1026
dragonera_ec,bench_latency_samples,96
dragonera_ec,cell_area_um2,928312
dragonera_ec,clock_power,13.2943
dragonera_ec,combinational_power,6.74419
dragonera_ec,core_area_um2,3.03424e+06
dragonera_ec,die_area_um2,3.11114e+06
dragonera_ec,excepted_endpoints,6877
dragonera_ec,exceptions,44
dragonera_ec,hold_slack_ns,0.041492
dragonera_ec,latency_spread_samples,0
dragonera_ec,max_delays_ns,7
dragonera_ec,period_ns,8.333
dragonera_ec,power_mw,54.487
dragonera_ec,sequential_power,17.1274
dragonera_ec,setup_slack_ns,0.972976
dragonera_ec,sram_power,17.3211
dragonera_ec,synth_cells,49134
dragonera_ec,timed_endpoints,43738
dragonera_ec,wire_length_um,3.07192e+06
dragonera_ec-trial,bench_block_cycles,1026
dragonera_ec-trial,bench_latency_samples,96
dragonera_ec-trial,cell_area_um2,924497
dragonera_ec-trial,core_area_um2,3.03424e+06
dragonera_ec-trial,die_area_um2,3.11114e+06
dragonera_ec-trial,excepted_endpoints,7121
dragonera_ec-trial,exceptions,44
dragonera_ec-trial,hold_slack_ns,0.042804
dragonera_ec-trial,latency_spread_samples,0
dragonera_ec-trial,max_delays_ns,7
dragonera_ec-trial,period_ns,8.333
dragonera_ec-trial,power_mw,54.4659
dragonera_ec-trial,setup_slack_ns,1.09036
dragonera_ec-trial,synth_cells,49061
dragonera_ec-trial,timed_endpoints,43426
dragonera_ec-trial,trial_cells_removed,0
dragonera_ec-trial,trial_cells_resized,0
dragonera_ec-trial,trial_nets_rerouted,98
dragonera_ec-trial,wire_length_um,3.08905e+06
dragonera_ec-trial-fast,bench_block_cycles,1026
dragonera_ec-trial-fast,bench_latency_samples,96
dragonera_ec-trial-fast,cell_area_um2,924497
dragonera_ec-trial-fast,core_area_um2,3.03424e+06
dragonera_ec-trial-fast,die_area_um2,3.11114e+06
dragonera_ec-trial-fast,excepted_endpoints,7121
dragonera_ec-trial-fast,exceptions,44
dragonera_ec-trial-fast,hold_slack_ns,0.042804
dragonera_ec-trial-fast,latency_spread_samples,0
dragonera_ec-trial-fast,max_delays_ns,6.3
dragonera_ec-trial-fast,period_ns,7.576
dragonera_ec-trial-fast,power_mw,59.7819
dragonera_ec-trial-fast,setup_slack_ns,0.333356
dragonera_ec-trial-fast,synth_cells,49061
dragonera_ec-trial-fast,timed_endpoints,43426
dragonera_ec-trial-fast,trial_cells_removed,0
dragonera_ec-trial-fast,trial_cells_resized,0
dragonera_ec-trial-fast,trial_nets_rerouted,98
dragonera_ec-trial-fast,wire_length_um,3.08905e+06
dragonera_ec_compact,bench_block_cycles,1026
dragonera_ec_compact,bench_latency_samples,96
dragonera_ec_compact,cell_area_um2,931156
dragonera_ec_compact,clock_power,12.4751
dragonera_ec_compact,combinational_power,6.78772
dragonera_ec_compact,core_area_um2,2.4201e+06
dragonera_ec_compact,die_area_um2,2.48889e+06
dragonera_ec_compact,excepted_endpoints,6877
dragonera_ec_compact,exceptions,44
dragonera_ec_compact,hold_slack_ns,0.061734
dragonera_ec_compact,latency_spread_samples,0
dragonera_ec_compact,max_delays_ns,7
dragonera_ec_compact,period_ns,8.333
dragonera_ec_compact,power_mw,53.7558
dragonera_ec_compact,sequential_power,17.1696
dragonera_ec_compact,setup_slack_ns,1.10508
dragonera_ec_compact,sram_power,17.3234
dragonera_ec_compact,synth_cells,49134
dragonera_ec_compact,timed_endpoints,43738
dragonera_ec_compact,wire_length_um,2.99615e+06
dragonera_ec_compact-trial,bench_block_cycles,1026
dragonera_ec_compact-trial,bench_latency_samples,96
dragonera_ec_compact-trial,cell_area_um2,930279
dragonera_ec_compact-trial,core_area_um2,2.4201e+06
dragonera_ec_compact-trial,die_area_um2,2.48889e+06
dragonera_ec_compact-trial,excepted_endpoints,7121
dragonera_ec_compact-trial,exceptions,44
dragonera_ec_compact-trial,hold_slack_ns,0.04054
dragonera_ec_compact-trial,latency_spread_samples,0
dragonera_ec_compact-trial,max_delays_ns,7
dragonera_ec_compact-trial,period_ns,8.333
dragonera_ec_compact-trial,power_mw,54.1545
dragonera_ec_compact-trial,setup_slack_ns,1.08224
dragonera_ec_compact-trial,synth_cells,48710
dragonera_ec_compact-trial,timed_endpoints,43426
dragonera_ec_compact-trial,trial_cells_removed,0
dragonera_ec_compact-trial,trial_cells_resized,0
dragonera_ec_compact-trial,trial_nets_rerouted,109
dragonera_ec_compact-trial,wire_length_um,3.00302e+06
dragonera_ec_compact-trial-fast,bench_block_cycles,1026
dragonera_ec_compact-trial-fast,bench_latency_samples,96
dragonera_ec_compact-trial-fast,cell_area_um2,930279
dragonera_ec_compact-trial-fast,core_area_um2,2.4201e+06
dragonera_ec_compact-trial-fast,die_area_um2,2.48889e+06
dragonera_ec_compact-trial-fast,excepted_endpoints,7121
dragonera_ec_compact-trial-fast,exceptions,44
dragonera_ec_compact-trial-fast,hold_slack_ns,0.04054
dragonera_ec_compact-trial-fast,latency_spread_samples,0
dragonera_ec_compact-trial-fast,max_delays_ns,6.3
dragonera_ec_compact-trial-fast,period_ns,7.576
dragonera_ec_compact-trial-fast,power_mw,59.4454
dragonera_ec_compact-trial-fast,setup_slack_ns,0.325237
dragonera_ec_compact-trial-fast,synth_cells,48710
dragonera_ec_compact-trial-fast,timed_endpoints,43426
dragonera_ec_compact-trial-fast,trial_cells_removed,0
dragonera_ec_compact-trial-fast,trial_cells_resized,0
dragonera_ec_compact-trial-fast,trial_nets_rerouted,109
dragonera_ec_compact-trial-fast,wire_length_um,3.00302e+06
dragonera_ec_compact_density,bench_block_cycles,1026
dragonera_ec_compact_density,bench_latency_samples,96
dragonera_ec_compact_density,cell_area_um2,930279
dragonera_ec_compact_density,clock_power,12.9239
dragonera_ec_compact_density,combinational_power,6.84265
dragonera_ec_compact_density,core_area_um2,2.4201e+06
dragonera_ec_compact_density,die_area_um2,2.48889e+06
dragonera_ec_compact_density,excepted_endpoints,7085
dragonera_ec_compact_density,exceptions,44
dragonera_ec_compact_density,hold_slack_ns,0.040542
dragonera_ec_compact_density,latency_spread_samples,0
dragonera_ec_compact_density,max_delays_ns,7
dragonera_ec_compact_density,period_ns,8.333
dragonera_ec_compact_density,power_mw,54.1518
dragonera_ec_compact_density,sequential_power,17.0606
dragonera_ec_compact_density,setup_slack_ns,1.08224
dragonera_ec_compact_density,sram_power,17.3246
dragonera_ec_compact_density,synth_cells,48920
dragonera_ec_compact_density,timed_endpoints,43390
dragonera_ec_compact_density,wire_length_um,2.99575e+06
dragonera_ec_compact_fast,bench_block_cycles,1026
dragonera_ec_compact_fast,bench_latency_samples,96
dragonera_ec_compact_fast,cell_area_um2,931156
dragonera_ec_compact_fast,clock_power,13.6511
dragonera_ec_compact_fast,combinational_power,7.4655
dragonera_ec_compact_fast,core_area_um2,2.4201e+06
dragonera_ec_compact_fast,die_area_um2,2.48889e+06
dragonera_ec_compact_fast,excepted_endpoints,6877
dragonera_ec_compact_fast,exceptions,44
dragonera_ec_compact_fast,hold_slack_ns,0.061734
dragonera_ec_compact_fast,latency_spread_samples,0
dragonera_ec_compact_fast,max_delays_ns,6.3
dragonera_ec_compact_fast,period_ns,7.576
dragonera_ec_compact_fast,power_mw,58.9766
dragonera_ec_compact_fast,sequential_power,18.8047
dragonera_ec_compact_fast,setup_slack_ns,0.348076
dragonera_ec_compact_fast,sram_power,19.0553
dragonera_ec_compact_fast,synth_cells,49134
dragonera_ec_compact_fast,timed_endpoints,43738
dragonera_ec_compact_fast,wire_length_um,2.99615e+06
dragonera_ec_density,bench_block_cycles,1026
dragonera_ec_density,bench_latency_samples,96
dragonera_ec_density,cell_area_um2,924497
dragonera_ec_density,clock_power,13.5339
dragonera_ec_density,combinational_power,6.72616
dragonera_ec_density,core_area_um2,3.03424e+06
dragonera_ec_density,die_area_um2,3.11114e+06
dragonera_ec_density,excepted_endpoints,7085
dragonera_ec_density,exceptions,44
dragonera_ec_density,hold_slack_ns,0.055434
dragonera_ec_density,latency_spread_samples,0
dragonera_ec_density,max_delays_ns,7
dragonera_ec_density,period_ns,8.333
dragonera_ec_density,power_mw,54.4609
dragonera_ec_density,sequential_power,16.8745
dragonera_ec_density,setup_slack_ns,1.09036
dragonera_ec_density,sram_power,17.3263
dragonera_ec_density,synth_cells,48920
dragonera_ec_density,timed_endpoints,43390
dragonera_ec_density,wire_length_um,3.07716e+06
dragonera_ec_fast,bench_block_cycles,1026
dragonera_ec_fast,bench_latency_samples,96
dragonera_ec_fast,cell_area_um2,928312
dragonera_ec_fast,clock_power,14.5575
dragonera_ec_fast,combinational_power,7.41766
dragonera_ec_fast,core_area_um2,3.03424e+06
dragonera_ec_fast,die_area_um2,3.11114e+06
dragonera_ec_fast,excepted_endpoints,6877
dragonera_ec_fast,exceptions,44
dragonera_ec_fast,hold_slack_ns,0.041492
dragonera_ec_fast,latency_spread_samples,0
dragonera_ec_fast,max_delays_ns,6.3
dragonera_ec_fast,period_ns,7.576
dragonera_ec_fast,power_mw,59.7861
dragonera_ec_fast,sequential_power,18.7582
dragonera_ec_fast,setup_slack_ns,0.215976
dragonera_ec_fast,sram_power,19.0527
dragonera_ec_fast,synth_cells,49134
dragonera_ec_fast,timed_endpoints,43738
dragonera_ec_fast,wire_length_um,3.07192e+06
