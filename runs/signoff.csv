name,figure,value
mac_slice,bench_batch_tokens,4
mac_slice,bench_mac_columns,16
mac_slice,bench_macs_per_cycle,128
mac_slice,bench_ring_in_flits_per_cycle,1
mac_slice,bench_ring_out_flits_per_cycle,1
mac_slice,cell_area_um2,2613.28
mac_slice,core_area_um2,12270.1
mac_slice,die_area_um2,12377.6
mac_slice,excepted_endpoints,0
mac_slice,exceptions,1
mac_slice,hold_slack_ns,0.009867
mac_slice,period_ns,0.8889
mac_slice,power_mw,42.461
mac_slice,setup_slack_ns,0.045446
mac_slice,synth_cells,13314
mac_slice,timed_endpoints,14566
mac_slice,wire_length_um,149066
ring_engine,bench_batch_tokens,4
ring_engine,bench_mac_columns,16
ring_engine,bench_macs_per_cycle,128
ring_engine,bench_ring_in_flits_per_cycle,1
ring_engine,bench_ring_out_flits_per_cycle,1
ring_engine,cell_area_um2,2528.77
ring_engine,core_area_um2,7108.04
ring_engine,die_area_um2,7209.58
ring_engine,excepted_endpoints,0
ring_engine,exceptions,1
ring_engine,hold_slack_ns,0.005543
ring_engine,period_ns,0.8889
ring_engine,power_mw,71.8869
ring_engine,setup_slack_ns,0.05694
ring_engine,synth_cells,9570
ring_engine,timed_endpoints,21769
ring_engine,wire_length_um,116275
