name,figure,value
tl_link,bench_rx_flits_per_cycle,4
tl_link,bench_rx_latency_cycles,8
tl_link,bench_single_dest_flits_per_cycle,1.949
tl_link,bench_tx_flits_per_cycle,4
tl_link,bench_tx_latency_cycles,8
tl_link,bench_window_end_ns,3636.5
tl_link,bench_window_start_ns,1364
tl_link,cell_area_um2,3403.02
tl_link,core_area_um2,9674.59
tl_link,die_area_um2,10163.5
tl_link,excepted_endpoints,4461
tl_link,exceptions,17
tl_link,hold_slack_ns,0.003143
tl_link,max_delays_ns,7.068
tl_link,period_ns,0.909
tl_link,power_mw,27.3474
tl_link,setup_slack_ns,0.018074
tl_link,synth_cells,18488
tl_link,timed_endpoints,13973
tl_link,wire_length_um,189578
tl_port,bench_rx_flits_per_cycle,4
tl_port,bench_rx_latency_cycles,8
tl_port,bench_single_dest_flits_per_cycle,1.949
tl_port,bench_tx_flits_per_cycle,4
tl_port,bench_tx_latency_cycles,8
tl_port,bench_window_end_ns,3636.5
tl_port,bench_window_start_ns,1364
tl_port,cell_area_um2,8377.74
tl_port,core_area_um2,71691.6
tl_port,die_area_um2,72854.3
tl_port,excepted_endpoints,9163
tl_port,exceptions,18
tl_port,hold_slack_ns,-0.002365
tl_port,max_delays_ns,6.818
tl_port,period_ns,0.909
tl_port,power_mw,205.313
tl_port,setup_slack_ns,-0.02317
tl_port,synth_cells,45410
tl_port,timed_endpoints,34139
tl_port,wire_length_um,755324
