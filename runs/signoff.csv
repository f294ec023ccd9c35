name,figure,value
gemv_tile,bench_batch_tokens,4
gemv_tile,bench_mac_columns,16
gemv_tile,bench_macs_per_cycle,128
gemv_tile,bench_macs_per_cycle_16_words,128
gemv_tile,bench_operation_period_cycles,1024
gemv_tile,bench_ring_in_flits_per_cycle,1
gemv_tile,bench_ring_out_boundary_idle_cycles,0
gemv_tile,bench_ring_out_flits_per_cycle,1
gemv_tile,cell_area_um2,1120.69
gemv_tile,core_area_um2,24663.2
gemv_tile,die_area_um2,78979.3
gemv_tile,excepted_endpoints,650
gemv_tile,exceptions,23
gemv_tile,hold_slack_ns,0.016405
gemv_tile,macs_per_column_cycle,8
gemv_tile,max_delays_ns,4.8889
gemv_tile,period_ns,0.8889
gemv_tile,power_mw,261.652
gemv_tile,setup_slack_ns,0.073707
gemv_tile,synth_cells,2683
gemv_tile,timed_endpoints,8965
gemv_tile,wire_length_um,222839
gemv_tile_1250,bench_batch_tokens,4
gemv_tile_1250,bench_mac_columns,16
gemv_tile_1250,bench_macs_per_cycle,128
gemv_tile_1250,bench_macs_per_cycle_16_words,128
gemv_tile_1250,bench_operation_period_cycles,1024
gemv_tile_1250,bench_ring_in_flits_per_cycle,1
gemv_tile_1250,bench_ring_out_boundary_idle_cycles,0
gemv_tile_1250,bench_ring_out_flits_per_cycle,1
gemv_tile_1250,cell_area_um2,998.92
gemv_tile_1250,core_area_um2,24663.2
gemv_tile_1250,die_area_um2,78979.3
gemv_tile_1250,excepted_endpoints,650
gemv_tile_1250,exceptions,23
gemv_tile_1250,hold_slack_ns,0.016084
gemv_tile_1250,macs_per_column_cycle,8
gemv_tile_1250,max_delays_ns,4.8
gemv_tile_1250,period_ns,0.8
gemv_tile_1250,power_mw,288.202
gemv_tile_1250,setup_slack_ns,0.064124
gemv_tile_1250,synth_cells,2683
gemv_tile_1250,timed_endpoints,9003
gemv_tile_1250,wire_length_um,204957
gemv_tile_1250_metal,bench_batch_tokens,4
gemv_tile_1250_metal,bench_mac_columns,16
gemv_tile_1250_metal,bench_macs_per_cycle,128
gemv_tile_1250_metal,bench_ring_in_flits_per_cycle,1
gemv_tile_1250_metal,bench_ring_out_flits_per_cycle,1
gemv_tile_1250_metal,cell_area_um2,1005.66
gemv_tile_1250_metal,core_area_um2,24663.2
gemv_tile_1250_metal,die_area_um2,78979.3
gemv_tile_1250_metal,excepted_endpoints,650
gemv_tile_1250_metal,exceptions,23
gemv_tile_1250_metal,hold_slack_ns,0.014743
gemv_tile_1250_metal,macs_per_column_cycle,8
gemv_tile_1250_metal,max_delays_ns,4.8
gemv_tile_1250_metal,period_ns,0.8
gemv_tile_1250_metal,power_mw,288.487
gemv_tile_1250_metal,setup_slack_ns,0.076481
gemv_tile_1250_metal,synth_cells,2683
gemv_tile_1250_metal,timed_endpoints,9003
gemv_tile_1250_metal,wire_length_um,206084
gemv_tile_compact,bench_batch_tokens,4
gemv_tile_compact,bench_mac_columns,16
gemv_tile_compact,bench_macs_per_cycle,128
gemv_tile_compact,bench_macs_per_cycle_16_words,128
gemv_tile_compact,bench_operation_period_cycles,1024
gemv_tile_compact,bench_ring_in_flits_per_cycle,1
gemv_tile_compact,bench_ring_out_boundary_idle_cycles,0
gemv_tile_compact,bench_ring_out_flits_per_cycle,1
gemv_tile_compact,cell_area_um2,976.466
gemv_tile_compact,core_area_um2,23134.5
gemv_tile_compact,die_area_um2,70120.5
gemv_tile_compact,excepted_endpoints,650
gemv_tile_compact,exceptions,23
gemv_tile_compact,hold_slack_ns,0.015442
gemv_tile_compact,macs_per_column_cycle,8
gemv_tile_compact,max_delays_ns,4.8889
gemv_tile_compact,period_ns,0.8889
gemv_tile_compact,power_mw,258.2
gemv_tile_compact,setup_slack_ns,0.132797
gemv_tile_compact,synth_cells,2683
gemv_tile_compact,timed_endpoints,9003
gemv_tile_compact,wire_length_um,189054
gemv_tile_eco,bench_batch_tokens,4
gemv_tile_eco,bench_mac_columns,16
gemv_tile_eco,bench_macs_per_cycle,128
gemv_tile_eco,bench_macs_per_cycle_16_words,128
gemv_tile_eco,bench_operation_period_cycles,1024
gemv_tile_eco,bench_ring_in_flits_per_cycle,1
gemv_tile_eco,bench_ring_out_boundary_idle_cycles,0
gemv_tile_eco,bench_ring_out_flits_per_cycle,1
gemv_tile_eco,cell_area_um2,1120.69
gemv_tile_eco,core_area_um2,24663.2
gemv_tile_eco,die_area_um2,78979.3
gemv_tile_eco,excepted_endpoints,650
gemv_tile_eco,exceptions,23
gemv_tile_eco,hold_slack_ns,0.016405
gemv_tile_eco,macs_per_column_cycle,8
gemv_tile_eco,max_delays_ns,4.8889
gemv_tile_eco,period_ns,0.8889
gemv_tile_eco,power_mw,261.71
gemv_tile_eco,setup_slack_ns,0.073707
gemv_tile_eco,synth_cells,2683
gemv_tile_eco,timed_endpoints,8965
gemv_tile_eco,wire_length_um,222839
mac_slice,bench_batch_tokens,4
mac_slice,bench_mac_columns,16
mac_slice,bench_macs_per_cycle,128
mac_slice,bench_macs_per_cycle_16_words,128
mac_slice,bench_operation_period_cycles,1024
mac_slice,bench_ring_in_flits_per_cycle,1
mac_slice,bench_ring_out_boundary_idle_cycles,0
mac_slice,bench_ring_out_flits_per_cycle,1
mac_slice,cell_area_um2,2667.25
mac_slice,core_area_um2,12270.1
mac_slice,die_area_um2,12377.6
mac_slice,excepted_endpoints,0
mac_slice,exceptions,1
mac_slice,hold_slack_ns,0.009987
mac_slice,period_ns,0.8889
mac_slice,power_mw,42.6657
mac_slice,setup_slack_ns,0.043572
mac_slice,synth_cells,13314
mac_slice,timed_endpoints,14566
mac_slice,wire_length_um,149908
mac_slice_1250,bench_batch_tokens,4
mac_slice_1250,bench_mac_columns,16
mac_slice_1250,bench_macs_per_cycle,128
mac_slice_1250,bench_macs_per_cycle_16_words,128
mac_slice_1250,bench_operation_period_cycles,1024
mac_slice_1250,bench_ring_in_flits_per_cycle,1
mac_slice_1250,bench_ring_out_boundary_idle_cycles,0
mac_slice_1250,bench_ring_out_flits_per_cycle,1
mac_slice_1250,cell_area_um2,2571.82
mac_slice_1250,core_area_um2,12270.1
mac_slice_1250,die_area_um2,12377.6
mac_slice_1250,excepted_endpoints,0
mac_slice_1250,exceptions,1
mac_slice_1250,hold_slack_ns,0.012005
mac_slice_1250,period_ns,0.8
mac_slice_1250,power_mw,46.9191
mac_slice_1250,setup_slack_ns,0.003575
mac_slice_1250,synth_cells,13483
mac_slice_1250,timed_endpoints,14632
mac_slice_1250,wire_length_um,148292
mac_slice_compact,bench_batch_tokens,4
mac_slice_compact,bench_mac_columns,16
mac_slice_compact,bench_macs_per_cycle,128
mac_slice_compact,bench_macs_per_cycle_16_words,128
mac_slice_compact,bench_operation_period_cycles,1024
mac_slice_compact,bench_ring_in_flits_per_cycle,1
mac_slice_compact,bench_ring_out_boundary_idle_cycles,0
mac_slice_compact,bench_ring_out_flits_per_cycle,1
mac_slice_compact,cell_area_um2,2530.4
mac_slice_compact,core_area_um2,10534.1
mac_slice_compact,die_area_um2,10633.6
mac_slice_compact,excepted_endpoints,0
mac_slice_compact,exceptions,1
mac_slice_compact,hold_slack_ns,0.010853
mac_slice_compact,period_ns,0.8889
mac_slice_compact,power_mw,42.0107
mac_slice_compact,setup_slack_ns,0.061552
mac_slice_compact,synth_cells,13297
mac_slice_compact,timed_endpoints,14632
mac_slice_compact,wire_length_um,142929
ring_engine,bench_batch_tokens,4
ring_engine,bench_mac_columns,16
ring_engine,bench_macs_per_cycle,128
ring_engine,bench_macs_per_cycle_16_words,128
ring_engine,bench_operation_period_cycles,1024
ring_engine,bench_ring_in_flits_per_cycle,1
ring_engine,bench_ring_out_boundary_idle_cycles,0
ring_engine,bench_ring_out_flits_per_cycle,1
ring_engine,cell_area_um2,2923.03
ring_engine,core_area_um2,7108.04
ring_engine,die_area_um2,7209.58
ring_engine,excepted_endpoints,0
ring_engine,exceptions,1
ring_engine,hold_slack_ns,0.011338
ring_engine,period_ns,0.8889
ring_engine,power_mw,72.027
ring_engine,setup_slack_ns,0.035597
ring_engine,synth_cells,10465
ring_engine,timed_endpoints,23848
ring_engine,wire_length_um,132620
ring_engine_1250,bench_batch_tokens,4
ring_engine_1250,bench_mac_columns,16
ring_engine_1250,bench_macs_per_cycle,128
ring_engine_1250,bench_macs_per_cycle_16_words,128
ring_engine_1250,bench_operation_period_cycles,1024
ring_engine_1250,bench_ring_in_flits_per_cycle,1
ring_engine_1250,bench_ring_out_boundary_idle_cycles,0
ring_engine_1250,bench_ring_out_flits_per_cycle,1
ring_engine_1250,cell_area_um2,2756.63
ring_engine_1250,core_area_um2,7108.04
ring_engine_1250,die_area_um2,7209.58
ring_engine_1250,excepted_endpoints,0
ring_engine_1250,exceptions,1
ring_engine_1250,hold_slack_ns,0.009645
ring_engine_1250,period_ns,0.8
ring_engine_1250,power_mw,80.1378
ring_engine_1250,setup_slack_ns,0.066983
ring_engine_1250,synth_cells,10743
ring_engine_1250,timed_endpoints,24037
ring_engine_1250,wire_length_um,128890
ring_engine_1250_metal,bench_batch_tokens,4
ring_engine_1250_metal,bench_mac_columns,16
ring_engine_1250_metal,bench_macs_per_cycle,128
ring_engine_1250_metal,bench_ring_in_flits_per_cycle,1
ring_engine_1250_metal,bench_ring_out_flits_per_cycle,1
ring_engine_1250_metal,cell_area_um2,2470.2
ring_engine_1250_metal,core_area_um2,7108.04
ring_engine_1250_metal,die_area_um2,7209.58
ring_engine_1250_metal,excepted_endpoints,0
ring_engine_1250_metal,exceptions,1
ring_engine_1250_metal,hold_slack_ns,0.013004
ring_engine_1250_metal,period_ns,0.8
ring_engine_1250_metal,power_mw,79.8947
ring_engine_1250_metal,setup_slack_ns,0.051867
ring_engine_1250_metal,synth_cells,9961
ring_engine_1250_metal,timed_endpoints,21946
ring_engine_1250_metal,wire_length_um,119350
ring_engine_compact,bench_batch_tokens,4
ring_engine_compact,bench_mac_columns,16
ring_engine_compact,bench_macs_per_cycle,128
ring_engine_compact,bench_macs_per_cycle_16_words,128
ring_engine_compact,bench_operation_period_cycles,1024
ring_engine_compact,bench_ring_in_flits_per_cycle,1
ring_engine_compact,bench_ring_out_boundary_idle_cycles,0
ring_engine_compact,bench_ring_out_flits_per_cycle,1
ring_engine_compact,cell_area_um2,2674.19
ring_engine_compact,core_area_um2,7108.04
ring_engine_compact,die_area_um2,7209.58
ring_engine_compact,excepted_endpoints,0
ring_engine_compact,exceptions,1
ring_engine_compact,hold_slack_ns,0.011265
ring_engine_compact,period_ns,0.8889
ring_engine_compact,power_mw,72.0861
ring_engine_compact,setup_slack_ns,0.101357
ring_engine_compact,synth_cells,10726
ring_engine_compact,timed_endpoints,24037
ring_engine_compact,wire_length_um,130998
ring_engine_eco,bench_batch_tokens,4
ring_engine_eco,bench_mac_columns,16
ring_engine_eco,bench_macs_per_cycle,128
ring_engine_eco,bench_macs_per_cycle_16_words,128
ring_engine_eco,bench_operation_period_cycles,1024
ring_engine_eco,bench_ring_in_flits_per_cycle,1
ring_engine_eco,bench_ring_out_boundary_idle_cycles,0
ring_engine_eco,bench_ring_out_flits_per_cycle,1
ring_engine_eco,cell_area_um2,2961.1
ring_engine_eco,core_area_um2,7108.04
ring_engine_eco,die_area_um2,7209.58
ring_engine_eco,excepted_endpoints,0
ring_engine_eco,exceptions,1
ring_engine_eco,hold_slack_ns,0.010246
ring_engine_eco,period_ns,0.8889
ring_engine_eco,power_mw,72.0979
ring_engine_eco,setup_slack_ns,0.03283
ring_engine_eco,synth_cells,10642
ring_engine_eco,timed_endpoints,23953
ring_engine_eco,wire_length_um,148855
