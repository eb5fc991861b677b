name,figure,value
tone_partition,bench_latency_cycles,12
tone_partition,bench_latency_spread_cycles,0
tone_partition,bench_symbol_cycles,32768
tone_partition,cell_area_um2,508190
tone_partition,core_area_um2,1.33482e+06
tone_partition,die_area_um2,1.35525e+06
tone_partition,excepted_endpoints,1852
tone_partition,exceptions,8
tone_partition,hold_slack_ns,0.020722
tone_partition,max_delays_ns,28.5383
tone_partition,period_ns,7.0765
tone_partition,power_mw,52.5002
tone_partition,setup_slack_ns,0.02923
tone_partition,synth_cells,33165
tone_partition,timed_endpoints,16551
tone_partition,wire_length_um,1.454e+06
