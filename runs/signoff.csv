name,figure,value
pdec,bench_decode_cycles,6437
pdec,bench_passthrough_cycles,2
pdec,bench_resync_cycles,48
pdec,cell_area_um2,8617.52
pdec,core_area_um2,31897.5
pdec,die_area_um2,33472.6
pdec,excepted_endpoints,1052
pdec,exceptions,11
pdec,hold_slack_ns,0.005432
pdec,max_delays_ns,0.941
pdec,period_ns,0.941
pdec,power_mw,46.401
pdec,setup_slack_ns,0.097935
pdec,synth_cells,49512
pdec,timed_endpoints,65292
pdec,wire_length_um,466030
pdec_fast,bench_decode_cycles,6437
pdec_fast,bench_passthrough_cycles,2
pdec_fast,bench_resync_cycles,48
pdec_fast,cell_area_um2,8821.16
pdec_fast,core_area_um2,31897.5
pdec_fast,die_area_um2,33472.6
pdec_fast,excepted_endpoints,1052
pdec_fast,exceptions,11
pdec_fast,hold_slack_ns,0.0072
pdec_fast,max_delays_ns,0.8
pdec_fast,period_ns,0.8
pdec_fast,power_mw,51.2815
pdec_fast,setup_slack_ns,0.013244
pdec_fast,synth_cells,51552
pdec_fast,timed_endpoints,65292
pdec_fast,wire_length_um,485607
