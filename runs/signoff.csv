name,figure,value
pdec,bench_decode_cycles,4557
pdec,bench_passthrough_cycles,2
pdec,bench_resync_cycles,48
pdec,cell_area_um2,8872.5
pdec,core_area_um2,31897.5
pdec,die_area_um2,33472.6
pdec,excepted_endpoints,1052
pdec,exceptions,11
pdec,hold_slack_ns,0.007799
pdec,max_delays_ns,0.941
pdec,period_ns,0.941
pdec,power_mw,47.3112
pdec,setup_slack_ns,0.099678
pdec,synth_cells,50840
pdec,timed_endpoints,67167
pdec,wire_length_um,477456
pdec_fast,bench_decode_cycles,4557
pdec_fast,bench_passthrough_cycles,2
pdec_fast,bench_resync_cycles,48
pdec_fast,cell_area_um2,8972.18
pdec_fast,core_area_um2,31897.5
pdec_fast,die_area_um2,33472.6
pdec_fast,excepted_endpoints,1052
pdec_fast,exceptions,11
pdec_fast,hold_slack_ns,0.004892
pdec_fast,max_delays_ns,0.8
pdec_fast,period_ns,0.8
pdec_fast,power_mw,52.4916
pdec_fast,setup_slack_ns,0.035313
pdec_fast,synth_cells,51252
pdec_fast,timed_endpoints,67167
pdec_fast,wire_length_um,478010
