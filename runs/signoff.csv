name,figure,value
rxe_cluster,bench_cycles,10029
rxe_cluster,bench_stream_bytes_per_kcycle,7017
rxe_cluster,cell_area_um2,5456.23
rxe_cluster,core_area_um2,123998
rxe_cluster,die_area_um2,127059
rxe_cluster,excepted_endpoints,6
rxe_cluster,exceptions,7
rxe_cluster,hold_slack_ns,0.007887
rxe_cluster,max_delays_ns,1
rxe_cluster,period_ns,1
rxe_cluster,power_mw,180.821
rxe_cluster,setup_slack_ns,0.011851
rxe_cluster,synth_cells,23811
rxe_cluster,timed_endpoints,31870
rxe_cluster,wire_length_um,941334
rxe_tile,bench_cycles,10029
rxe_tile,bench_stream_bytes_per_kcycle,7017
rxe_tile,cell_area_um2,4726.92
rxe_tile,core_area_um2,7533.56
rxe_tile,die_area_um2,8048.87
rxe_tile,excepted_endpoints,0
rxe_tile,exceptions,4
rxe_tile,hold_slack_ns,0.002447
rxe_tile,period_ns,1
rxe_tile,power_mw,6.0685
rxe_tile,setup_slack_ns,0.002049
rxe_tile,synth_cells,26774
rxe_tile,tile_aspect,5
rxe_tile,timed_endpoints,22272
rxe_tile,wire_length_um,318934
