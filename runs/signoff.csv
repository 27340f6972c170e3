name,figure,value
prut_rcg,bench_rx_msps,4.8003
prut_rcg,bench_tx_latency_cycles,9
prut_rcg,bench_tx_latency_spread_cycles,0
prut_rcg,bench_tx_msps_per_channel,5.1154
prut_rcg,cell_area_um2,774522
prut_rcg,core_area_um2,5.51633e+06
prut_rcg,die_area_um2,5.64326e+06
prut_rcg,die_aspect,3.9942
prut_rcg,excepted_endpoints,72076
prut_rcg,exceptions,49
prut_rcg,hold_slack_ns,0.11919
prut_rcg,max_delays_ns,115.238
prut_rcg,period_ns,12.218
prut_rcg,power_mw,135.214
prut_rcg,setup_slack_ns,0.543526
prut_rcg,synth_cells,35676
prut_rcg,timed_endpoints,158835
prut_rcg,wire_length_um,3.64176e+06
prut_rcg_eco,bench_rx_msps,4.8003
prut_rcg_eco,bench_tx_latency_cycles,9
prut_rcg_eco,bench_tx_latency_inverted_cycles,9
prut_rcg_eco,bench_tx_latency_inverted_spread_cycles,0
prut_rcg_eco,bench_tx_latency_spread_cycles,0
prut_rcg_eco,bench_tx_msps_per_channel,5.1154
prut_rcg_eco,cell_area_um2,777230
prut_rcg_eco,core_area_um2,5.51633e+06
prut_rcg_eco,die_area_um2,5.64326e+06
prut_rcg_eco,die_aspect,3.9942
prut_rcg_eco,excepted_endpoints,72084
prut_rcg_eco,exceptions,49
prut_rcg_eco,hold_slack_ns,0.119193
prut_rcg_eco,max_delays_ns,115.238
prut_rcg_eco,period_ns,12.218
prut_rcg_eco,power_mw,135.044
prut_rcg_eco,setup_slack_ns,0.537799
prut_rcg_eco,synth_cells,35725
prut_rcg_eco,timed_endpoints,158853
prut_rcg_eco,wire_length_um,3.6968e+06
