name,figure,value
rxe_cluster,bench_cycles,9918
rxe_cluster,bench_stream_bytes_per_kcycle,7094
rxe_cluster,cell_area_um2,5871.7
rxe_cluster,core_area_um2,123998
rxe_cluster,die_area_um2,127059
rxe_cluster,excepted_endpoints,294
rxe_cluster,exceptions,10
rxe_cluster,hold_slack_ns,0.001604
rxe_cluster,max_delays_ns,1
rxe_cluster,multicycles,3
rxe_cluster,period_ns,1
rxe_cluster,power_mw,181.525
rxe_cluster,setup_slack_ns,0.005266
rxe_cluster,synth_cells,25533
rxe_cluster,timed_endpoints,33020
rxe_cluster,wire_length_um,998718
rxe_tile,bench_cycles,9953
rxe_tile,bench_stream_bytes_per_kcycle,7065
rxe_tile,cell_area_um2,4792.72
rxe_tile,core_area_um2,7533.56
rxe_tile,die_area_um2,8048.87
rxe_tile,excepted_endpoints,332
rxe_tile,exceptions,7
rxe_tile,hold_slack_ns,0.012437
rxe_tile,multicycles,3
rxe_tile,period_ns,1
rxe_tile,power_mw,6.23379
rxe_tile,setup_slack_ns,0.007064
rxe_tile,synth_cells,26719
rxe_tile,tile_aspect,5
rxe_tile,timed_endpoints,22430
rxe_tile,wire_length_um,333280
