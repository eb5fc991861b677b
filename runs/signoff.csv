name,figure,value
symbol_aligner,bench_latency_cycles,12
symbol_aligner,bench_latency_spread_cycles,0
symbol_aligner,bench_symbol_cycles,32768
symbol_aligner,cell_area_um2,185927
symbol_aligner,core_area_um2,6.47999e+06
symbol_aligner,die_area_um2,6.52836e+06
symbol_aligner,excepted_endpoints,1370
symbol_aligner,exceptions,35
symbol_aligner,hold_slack_ns,0.103167
symbol_aligner,max_delays_ns,57.0765
symbol_aligner,period_ns,7.0765
symbol_aligner,power_mw,228.074
symbol_aligner,setup_slack_ns,0.286104
symbol_aligner,synth_cells,8296
symbol_aligner,timed_endpoints,9729
symbol_aligner,wire_length_um,807413
symbol_aligner_antenna,bench_latency_cycles,12
symbol_aligner_antenna,bench_latency_spread_cycles,0
symbol_aligner_antenna,bench_symbol_cycles,32768
symbol_aligner_antenna,cell_area_um2,189371
symbol_aligner_antenna,core_area_um2,6.47999e+06
symbol_aligner_antenna,die_area_um2,6.52836e+06
symbol_aligner_antenna,excepted_endpoints,1370
symbol_aligner_antenna,exceptions,35
symbol_aligner_antenna,hold_slack_ns,0.101347
symbol_aligner_antenna,max_delays_ns,57.0765
symbol_aligner_antenna,period_ns,7.0765
symbol_aligner_antenna,power_mw,170.733
symbol_aligner_antenna,setup_slack_ns,0.070006
symbol_aligner_antenna,synth_cells,8215
symbol_aligner_antenna,timed_endpoints,9729
symbol_aligner_antenna,wire_length_um,835527
symbol_aligner_broadcast,bench_latency_cycles,12
symbol_aligner_broadcast,bench_latency_spread_cycles,0
symbol_aligner_broadcast,bench_symbol_cycles,32768
symbol_aligner_broadcast,cell_area_um2,189365
symbol_aligner_broadcast,core_area_um2,6.47999e+06
symbol_aligner_broadcast,die_area_um2,6.52836e+06
symbol_aligner_broadcast,excepted_endpoints,1370
symbol_aligner_broadcast,exceptions,35
symbol_aligner_broadcast,hold_slack_ns,0.100761
symbol_aligner_broadcast,max_delays_ns,57.0765
symbol_aligner_broadcast,period_ns,7.0765
symbol_aligner_broadcast,power_mw,170.733
symbol_aligner_broadcast,setup_slack_ns,0.070006
symbol_aligner_broadcast,synth_cells,8215
symbol_aligner_broadcast,timed_endpoints,9729
symbol_aligner_broadcast,wire_length_um,835509
symbol_aligner_eco,bench_latency_cycles,12
symbol_aligner_eco,bench_latency_spread_cycles,0
symbol_aligner_eco,bench_symbol_cycles,32768
symbol_aligner_eco,cell_area_um2,185927
symbol_aligner_eco,core_area_um2,6.47999e+06
symbol_aligner_eco,die_area_um2,6.52836e+06
symbol_aligner_eco,excepted_endpoints,1370
symbol_aligner_eco,exceptions,35
symbol_aligner_eco,hold_slack_ns,0.103167
symbol_aligner_eco,max_delays_ns,57.0765
symbol_aligner_eco,period_ns,7.0765
symbol_aligner_eco,power_mw,228.136
symbol_aligner_eco,setup_slack_ns,0.285515
symbol_aligner_eco,synth_cells,8296
symbol_aligner_eco,timed_endpoints,9729
symbol_aligner_eco,wire_length_um,807413
symbol_aligner_metal,bench_latency_cycles,12
symbol_aligner_metal,bench_latency_spread_cycles,0
symbol_aligner_metal,bench_symbol_cycles,32768
symbol_aligner_metal,cell_area_um2,188634
symbol_aligner_metal,core_area_um2,6.47999e+06
symbol_aligner_metal,die_area_um2,6.52836e+06
symbol_aligner_metal,excepted_endpoints,1370
symbol_aligner_metal,exceptions,35
symbol_aligner_metal,hold_slack_ns,0.103204
symbol_aligner_metal,max_delays_ns,57.0765
symbol_aligner_metal,period_ns,7.0765
symbol_aligner_metal,power_mw,228.192
symbol_aligner_metal,setup_slack_ns,0.288739
symbol_aligner_metal,synth_cells,8296
symbol_aligner_metal,timed_endpoints,9729
symbol_aligner_metal,wire_length_um,808525
symbol_aligner_power,bench_latency_cycles,12
symbol_aligner_power,bench_latency_spread_cycles,0
symbol_aligner_power,bench_symbol_cycles,32768
symbol_aligner_power,cell_area_um2,188634
symbol_aligner_power,core_area_um2,6.47999e+06
symbol_aligner_power,die_area_um2,6.52836e+06
symbol_aligner_power,excepted_endpoints,1370
symbol_aligner_power,exceptions,35
symbol_aligner_power,hold_slack_ns,0.103204
symbol_aligner_power,max_delays_ns,57.0765
symbol_aligner_power,period_ns,7.0765
symbol_aligner_power,power_mw,170.708
symbol_aligner_power,setup_slack_ns,0.425711
symbol_aligner_power,synth_cells,8296
symbol_aligner_power,timed_endpoints,9729
symbol_aligner_power,wire_length_um,808525
symbol_aligner_spare,bench_latency_cycles,12
symbol_aligner_spare,bench_latency_spread_cycles,0
symbol_aligner_spare,bench_symbol_cycles,32768
symbol_aligner_spare,cell_area_um2,188634
symbol_aligner_spare,core_area_um2,6.47999e+06
symbol_aligner_spare,die_area_um2,6.52836e+06
symbol_aligner_spare,excepted_endpoints,1370
symbol_aligner_spare,exceptions,35
symbol_aligner_spare,hold_slack_ns,0.103204
symbol_aligner_spare,max_delays_ns,57.0765
symbol_aligner_spare,period_ns,7.0765
symbol_aligner_spare,power_mw,228.142
symbol_aligner_spare,setup_slack_ns,0.289345
symbol_aligner_spare,synth_cells,8296
symbol_aligner_spare,timed_endpoints,9729
symbol_aligner_spare,wire_length_um,808525
tone_partition,bench_latency_cycles,12
tone_partition,bench_latency_spread_cycles,0
tone_partition,bench_symbol_cycles,32768
tone_partition,cell_area_um2,509240
tone_partition,core_area_um2,1.33482e+06
tone_partition,die_area_um2,1.35525e+06
tone_partition,excepted_endpoints,1852
tone_partition,exceptions,7
tone_partition,hold_slack_ns,0.057478
tone_partition,max_delays_ns,28.5383
tone_partition,period_ns,7.0765
tone_partition,power_mw,53.0423
tone_partition,setup_slack_ns,0.05094
tone_partition,synth_cells,33165
tone_partition,timed_endpoints,19909
tone_partition,wire_length_um,1.52127e+06
tone_partition_eco,bench_latency_cycles,12
tone_partition_eco,bench_latency_spread_cycles,0
tone_partition_eco,bench_symbol_cycles,32768
tone_partition_eco,cell_area_um2,509275
tone_partition_eco,core_area_um2,1.33482e+06
tone_partition_eco,die_area_um2,1.35525e+06
tone_partition_eco,excepted_endpoints,1852
tone_partition_eco,exceptions,7
tone_partition_eco,hold_slack_ns,0.057772
tone_partition_eco,max_delays_ns,28.5383
tone_partition_eco,period_ns,7.0765
tone_partition_eco,power_mw,53.058
tone_partition_eco,setup_slack_ns,0.050939
tone_partition_eco,synth_cells,33398
tone_partition_eco,timed_endpoints,19909
tone_partition_eco,wire_length_um,1.52141e+06
tone_partition_metal,bench_latency_cycles,12
tone_partition_metal,bench_latency_spread_cycles,0
tone_partition_metal,bench_symbol_cycles,32768
tone_partition_metal,cell_area_um2,514747
tone_partition_metal,core_area_um2,1.33482e+06
tone_partition_metal,die_area_um2,1.35525e+06
tone_partition_metal,excepted_endpoints,1854
tone_partition_metal,exceptions,7
tone_partition_metal,hold_slack_ns,0.058573
tone_partition_metal,max_delays_ns,28.5383
tone_partition_metal,period_ns,7.0765
tone_partition_metal,power_mw,53.072
tone_partition_metal,setup_slack_ns,0.050779
tone_partition_metal,synth_cells,33319
tone_partition_metal,timed_endpoints,19916
tone_partition_metal,wire_length_um,1.52645e+06
tone_partition_power,bench_latency_cycles,12
tone_partition_power,bench_latency_spread_cycles,0
tone_partition_power,bench_symbol_cycles,32768
tone_partition_power,cell_area_um2,517342
tone_partition_power,core_area_um2,1.33482e+06
tone_partition_power,die_area_um2,1.35525e+06
tone_partition_power,excepted_endpoints,1898
tone_partition_power,exceptions,7
tone_partition_power,hold_slack_ns,0.057616
tone_partition_power,max_delays_ns,28.5383
tone_partition_power,period_ns,7.0765
tone_partition_power,power_mw,38.6993
tone_partition_power,setup_slack_ns,0.04037
tone_partition_power,synth_cells,31726
tone_partition_power,timed_endpoints,21311
tone_partition_power,wire_length_um,1.61021e+06
tone_partition_spare,bench_latency_cycles,12
tone_partition_spare,bench_latency_spread_cycles,0
tone_partition_spare,bench_symbol_cycles,32768
tone_partition_spare,cell_area_um2,514747
tone_partition_spare,core_area_um2,1.33482e+06
tone_partition_spare,die_area_um2,1.35525e+06
tone_partition_spare,excepted_endpoints,1852
tone_partition_spare,exceptions,7
tone_partition_spare,hold_slack_ns,0.058544
tone_partition_spare,max_delays_ns,28.5383
tone_partition_spare,period_ns,7.0765
tone_partition_spare,power_mw,53.0598
tone_partition_spare,setup_slack_ns,0.0506
tone_partition_spare,synth_cells,33398
tone_partition_spare,timed_endpoints,19909
tone_partition_spare,wire_length_um,1.52386e+06
