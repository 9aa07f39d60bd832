name,figure,value
aflao_rast,bench_dropped_samples,0
aflao_rast,bench_mbist_cycles,10263
aflao_rast,bench_plane_columns_per_cycle,2
aflao_rast,bench_readout_cycles,8192
aflao_rast,cell_area_um2,268633
aflao_rast,core_area_um2,1.31093e+07
aflao_rast,die_area_um2,1.31743e+07
aflao_rast,excepted_endpoints,472
aflao_rast,exceptions,13
aflao_rast,hold_slack_ns,0.149857
aflao_rast,max_delays_ns,24.5
aflao_rast,period_ns,9
aflao_rast,power_mw,197.332
aflao_rast,setup_slack_ns,0.153014
aflao_rast,synth_cells,9076
aflao_rast,timed_endpoints,16088
aflao_rast,wire_length_um,1.59617e+06
aflao_rast_zoom_off,bench_dropped_samples,0
aflao_rast_zoom_off,bench_mbist_cycles,10263
aflao_rast_zoom_off,bench_plane_columns_per_cycle,2
aflao_rast_zoom_off,bench_readout_cycles,8192
aflao_rast_zoom_off,cell_area_um2,263614
aflao_rast_zoom_off,core_area_um2,1.31093e+07
aflao_rast_zoom_off,die_area_um2,1.31743e+07
aflao_rast_zoom_off,excepted_endpoints,472
aflao_rast_zoom_off,exceptions,11
aflao_rast_zoom_off,hold_slack_ns,0.150144
aflao_rast_zoom_off,max_delays_ns,25
aflao_rast_zoom_off,period_ns,10
aflao_rast_zoom_off,power_mw,176.382
aflao_rast_zoom_off,setup_slack_ns,0.25854
aflao_rast_zoom_off,synth_cells,8514
aflao_rast_zoom_off,timed_endpoints,16088
aflao_rast_zoom_off,wire_length_um,1.57956e+06
rast_channel,bench_dropped_samples,0
rast_channel,bench_mbist_cycles,10263
rast_channel,bench_plane_columns_per_cycle,2
rast_channel,bench_readout_cycles,8192
rast_channel,cell_area_um2,584171
rast_channel,core_area_um2,2.83065e+06
rast_channel,die_area_um2,2.88313e+06
rast_channel,excepted_endpoints,1632
rast_channel,exceptions,11
rast_channel,hold_slack_ns,0.07464
rast_channel,max_delays_ns,24.5
rast_channel,period_ns,9
rast_channel,power_mw,44.3513
rast_channel,setup_slack_ns,0.13898
rast_channel,synth_cells,24162
rast_channel,timed_endpoints,37475
rast_channel,wire_length_um,1.51421e+06
rast_channel_zoom_off,bench_dropped_samples,0
rast_channel_zoom_off,bench_mbist_cycles,10263
rast_channel_zoom_off,bench_plane_columns_per_cycle,2
rast_channel_zoom_off,bench_readout_cycles,8192
rast_channel_zoom_off,cell_area_um2,587385
rast_channel_zoom_off,core_area_um2,2.83065e+06
rast_channel_zoom_off,die_area_um2,2.88313e+06
rast_channel_zoom_off,excepted_endpoints,1634
rast_channel_zoom_off,exceptions,9
rast_channel_zoom_off,hold_slack_ns,0.06406
rast_channel_zoom_off,max_delays_ns,25
rast_channel_zoom_off,period_ns,10
rast_channel_zoom_off,power_mw,39.677
rast_channel_zoom_off,setup_slack_ns,0.206716
rast_channel_zoom_off,synth_cells,24199
rast_channel_zoom_off,timed_endpoints,37451
rast_channel_zoom_off,wire_length_um,1.54961e+06
