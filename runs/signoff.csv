name,figure,value
coronado_lra,bench_cycles,4012
coronado_lra,bench_flits_per_cycle,1
coronado_lra,bench_idle_cycles_per_change,4
coronado_lra,bench_retune_bits_per_lane_cycle,64
coronado_lra,bench_rx_latency_cycles,7
coronado_lra,bench_tx_latency_cycles,6
coronado_lra,cell_area_um2,5165.3
coronado_lra,core_area_um2,164507
coronado_lra,die_area_um2,164507
coronado_lra,excepted_endpoints,28
coronado_lra,exceptions,6
coronado_lra,hold_slack_ns,0.011158
coronado_lra,max_delays_ns,0.888889
coronado_lra,period_ns,0.888889
coronado_lra,power_mw,231.401
coronado_lra,setup_slack_ns,0.131989
coronado_lra,synth_cells,19267
coronado_lra,timed_endpoints,46082
coronado_lra,wire_length_um,932691
lra_channel,bench_cycles,4012
lra_channel,bench_flits_per_cycle,1
lra_channel,bench_idle_cycles_per_change,4
lra_channel,bench_retune_bits_per_lane_cycle,64
lra_channel,bench_rx_latency_cycles,7
lra_channel,bench_tx_latency_cycles,6
lra_channel,cell_area_um2,9694.99
lra_channel,core_area_um2,15561.6
lra_channel,die_area_um2,15834.3
lra_channel,excepted_endpoints,0
lra_channel,exceptions,2
lra_channel,hold_slack_ns,0.008658
lra_channel,period_ns,0.888889
lra_channel,power_mw,24.1075
lra_channel,setup_slack_ns,0.161851
lra_channel,synth_cells,56130
lra_channel,timed_endpoints,47828
lra_channel,wire_length_um,433589
