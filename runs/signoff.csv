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
