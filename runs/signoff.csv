name,figure,value
rxe_cluster,bench_cycles,10029
rxe_cluster,bench_stream_bytes_per_kcycle,7017
rxe_cluster,cell_area_um2,5386.55
rxe_cluster,core_area_um2,123998
rxe_cluster,die_area_um2,127059
rxe_cluster,excepted_endpoints,22
rxe_cluster,exceptions,8
rxe_cluster,hold_slack_ns,0.013619
rxe_cluster,max_delays_ns,1
rxe_cluster,period_ns,1
rxe_cluster,power_mw,181.349
rxe_cluster,setup_slack_ns,0.016884
rxe_cluster,synth_cells,23811
rxe_cluster,timed_endpoints,31862
rxe_cluster,wire_length_um,934339
rxe_tile,bench_cycles,10029
rxe_tile,bench_stream_bytes_per_kcycle,7017
rxe_tile,cell_area_um2,4780.2
rxe_tile,core_area_um2,7533.56
rxe_tile,die_area_um2,8048.87
rxe_tile,excepted_endpoints,4
rxe_tile,exceptions,5
rxe_tile,hold_slack_ns,0.013456
rxe_tile,period_ns,1
rxe_tile,power_mw,6.15005
rxe_tile,setup_slack_ns,-0.008669
rxe_tile,synth_cells,26774
rxe_tile,tile_aspect,5
rxe_tile,timed_endpoints,22268
rxe_tile,wire_length_um,323728
