name,figure,value
txdsp,bench_block_cycles,128
txdsp,bench_latency_cycles,560
txdsp,bench_latency_spread_cycles,0
txdsp,cell_area_um2,7013.23
txdsp,core_area_um2,18736.8
txdsp,die_area_um2,20288.6
txdsp,excepted_endpoints,2610
txdsp,exceptions,34
txdsp,hold_slack_ns,0.007833
txdsp,max_delays_ns,14.16
txdsp,period_ns,0.96
txdsp,power_mw,138.424
txdsp,setup_slack_ns,0.034544
txdsp,synth_cells,50507
txdsp,timed_endpoints,26111
txdsp,wire_length_um,245900
txdsp-28g,bench_block_cycles,128
txdsp-28g,bench_latency_cycles,560
txdsp-28g,bench_latency_spread_cycles,0
txdsp-28g,cell_area_um2,7178.99
txdsp-28g,core_area_um2,18736.8
txdsp-28g,die_area_um2,20288.6
txdsp-28g,excepted_endpoints,2644
txdsp-28g,exceptions,34
txdsp-28g,hold_slack_ns,0.008473
txdsp-28g,max_delays_ns,13.851
txdsp-28g,period_ns,0.857
txdsp-28g,power_mw,111.258
txdsp-28g,setup_slack_ns,0.010589
txdsp-28g,synth_cells,51241
txdsp-28g,timed_endpoints,26181
txdsp-28g,wire_length_um,254440
txdsp-h58,bench_block_cycles,128
txdsp-h58,bench_latency_cycles,560
txdsp-h58,bench_latency_spread_cycles,0
txdsp-h58,cell_area_um2,7233.15
txdsp-h58,core_area_um2,18738.2
txdsp-h58,die_area_um2,20489.2
txdsp-h58,excepted_endpoints,2644
txdsp-h58,exceptions,34
txdsp-h58,hold_slack_ns,0.008301
txdsp-h58,max_delays_ns,13.851
txdsp-h58,period_ns,0.857
txdsp-h58,power_mw,111.64
txdsp-h58,setup_slack_ns,0.021125
txdsp-h58,synth_cells,51241
txdsp-h58,timed_endpoints,26181
txdsp-h58,wire_length_um,286832
txdsp-lowpower,bench_block_cycles,128
txdsp-lowpower,bench_latency_cycles,560
txdsp-lowpower,bench_latency_spread_cycles,0
txdsp-lowpower,cell_area_um2,7150.5
txdsp-lowpower,core_area_um2,18736.8
txdsp-lowpower,die_area_um2,20288.6
txdsp-lowpower,excepted_endpoints,2644
txdsp-lowpower,exceptions,34
txdsp-lowpower,hold_slack_ns,0.008049
txdsp-lowpower,max_delays_ns,14.16
txdsp-lowpower,period_ns,0.96
txdsp-lowpower,power_mw,104.149
txdsp-lowpower,setup_slack_ns,0.0254
txdsp-lowpower,synth_cells,50948
txdsp-lowpower,timed_endpoints,26181
txdsp-lowpower,wire_length_um,245627
txdsp-polarity,bench_block_cycles,128
txdsp-polarity,bench_latency_cycles,560
txdsp-polarity,bench_latency_spread_cycles,0
txdsp-polarity,cell_area_um2,7094.77
txdsp-polarity,core_area_um2,18736.8
txdsp-polarity,die_area_um2,20288.6
txdsp-polarity,excepted_endpoints,2636
txdsp-polarity,exceptions,34
txdsp-polarity,hold_slack_ns,0.008015
txdsp-polarity,max_delays_ns,14.16
txdsp-polarity,period_ns,0.96
txdsp-polarity,power_mw,138.447
txdsp-polarity,setup_slack_ns,0.034397
txdsp-polarity,synth_cells,50802
txdsp-polarity,timed_endpoints,26144
txdsp-polarity,wire_length_um,248945
txdsp-swapdone,bench_block_cycles,128
txdsp-swapdone,bench_latency_cycles,560
txdsp-swapdone,bench_latency_spread_cycles,0
txdsp-swapdone,cell_area_um2,7095.66
txdsp-swapdone,core_area_um2,18736.8
txdsp-swapdone,die_area_um2,20288.6
txdsp-swapdone,excepted_endpoints,2644
txdsp-swapdone,exceptions,34
txdsp-swapdone,hold_slack_ns,0.008015
txdsp-swapdone,max_delays_ns,14.16
txdsp-swapdone,period_ns,0.96
txdsp-swapdone,power_mw,138.449
txdsp-swapdone,setup_slack_ns,0.034665
txdsp-swapdone,synth_cells,51015
txdsp-swapdone,timed_endpoints,26147
txdsp-swapdone,wire_length_um,249307
