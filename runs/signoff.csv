name,figure,value
prut_rcg,bench_rx_msps,4.8003
prut_rcg,bench_tx_latency_cw_cycles,9
prut_rcg,bench_tx_latency_cw_spread_cycles,0
prut_rcg,bench_tx_latency_cycles,9
prut_rcg,bench_tx_latency_inverted_cycles,9
prut_rcg,bench_tx_latency_inverted_spread_cycles,0
prut_rcg,bench_tx_latency_spread_cycles,0
prut_rcg,bench_tx_msps_per_channel,5.1154
prut_rcg,cell_area_um2,778341
prut_rcg,core_area_um2,5.51633e+06
prut_rcg,design_power_mw,65.7885
prut_rcg,die_area_um2,5.64326e+06
prut_rcg,die_aspect,3.9942
prut_rcg,excepted_endpoints,71444
prut_rcg,exceptions,49
prut_rcg,hold_slack_ns,0.11938
prut_rcg,max_delays_ns,115.238
prut_rcg,period_ns,12.218
prut_rcg,power_mw,117.913
prut_rcg,setup_slack_ns,0.890033
prut_rcg,synth_cells,32100
prut_rcg,timed_endpoints,161286
prut_rcg,wire_length_um,3.62918e+06
prut_rcg_trial,bench_rx_msps,4.8003
prut_rcg_trial,bench_tx_latency_cycles,9
prut_rcg_trial,bench_tx_latency_inverted_cycles,9
prut_rcg_trial,bench_tx_latency_inverted_spread_cycles,0
prut_rcg_trial,bench_tx_latency_spread_cycles,0
prut_rcg_trial,bench_tx_msps_per_channel,5.1154
prut_rcg_trial,cell_area_um2,789191
prut_rcg_trial,core_area_um2,5.51633e+06
prut_rcg_trial,die_area_um2,5.64326e+06
prut_rcg_trial,die_aspect,3.9942
prut_rcg_trial,excepted_endpoints,72084
prut_rcg_trial,exceptions,49
prut_rcg_trial,hold_slack_ns,0.12078
prut_rcg_trial,max_delays_ns,115.238
prut_rcg_trial,period_ns,12.218
prut_rcg_trial,power_mw,136.856
prut_rcg_trial,setup_slack_ns,1.44778
prut_rcg_trial,synth_cells,35702
prut_rcg_trial,timed_endpoints,159408
prut_rcg_trial,wire_length_um,3.65817e+06
