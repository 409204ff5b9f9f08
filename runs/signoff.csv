name,figure,value
pdec,bench_decode_cycles,4557
pdec,bench_passthrough_cycles,2
pdec,bench_resync_cycles,48
pdec,cell_area_um2,8931.23
pdec,core_area_um2,31897.5
pdec,die_area_um2,33472.6
pdec,excepted_endpoints,1052
pdec,exceptions,11
pdec,hold_slack_ns,0.002528
pdec,max_delays_ns,0.941
pdec,period_ns,0.941
pdec,power_mw,47.617
pdec,setup_slack_ns,0.074881
pdec,synth_cells,50953
pdec,timed_endpoints,67162
pdec,wire_length_um,481611
pdec-eco,bench_decode_cycles,4557
pdec-eco,bench_passthrough_cycles,2
pdec-eco,bench_resync_cycles,48
pdec-eco,cell_area_um2,8931.23
pdec-eco,core_area_um2,31897.5
pdec-eco,die_area_um2,33472.6
pdec-eco,excepted_endpoints,1052
pdec-eco,exceptions,11
pdec-eco,hold_slack_ns,0.002527
pdec-eco,max_delays_ns,0.941
pdec-eco,period_ns,0.941
pdec-eco,power_mw,47.6171
pdec-eco,setup_slack_ns,0.074882
pdec-eco,synth_cells,50840
pdec-eco,timed_endpoints,67164
pdec-eco,wire_length_um,481857
