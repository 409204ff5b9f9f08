# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en is held low in functional mode, so only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pdec_common.sdc]
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# pass-through bus
set_input_delay {*}$core -max 425 [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$core -max 425 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_data[*] pt_out_valid}]

# paging llrs
set_input_delay {*}$core -max 375 [get_ports {llr_data[*] llr_valid llr_last}]
set_input_delay {*}$core -min 0 [get_ports {llr_data[*] llr_valid llr_last}]
set_output_delay {*}$core -max 375 [get_ports llr_ready]
set_output_delay {*}$core -min 0 [get_ports llr_ready]

# trs elements
set_input_delay {*}$core -max 470 [get_ports {trs_data[*] trs_valid trs_first trs_last}]
set_input_delay {*}$core -min 0 [get_ports {trs_data[*] trs_valid trs_first trs_last}]
set_output_delay {*}$core -max 470 [get_ports trs_ready]
set_output_delay {*}$core -min 0 [get_ports trs_ready]

# sequencer
set_input_delay {*}$core -max 470 [get_ports {seq_start seq_lift[*] seq_restore}]
set_input_delay {*}$core -min 0 [get_ports {seq_start seq_lift[*] seq_restore}]
set_output_delay {*}$core -max 470 [get_ports seq_ready]
set_output_delay {*}$core -min 0 [get_ports seq_ready]

# decoded words
set_input_delay {*}$core -max 510 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 510 [get_ports {dec_data[*] dec_valid dec_last dec_pass}]
set_output_delay {*}$core -min 0 [get_ports {dec_data[*] dec_valid dec_last dec_pass}]

# corrections
set_output_delay {*}$core -max 510 [get_ports {corr_freq[*] corr_time[*] corr_valid}]
set_output_delay {*}$core -min 0 [get_ports {corr_freq[*] corr_time[*] corr_valid}]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_in_ready ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_data[*] ring_out_valid}]

# scan chains, at 40% of each chain's clock as in shift mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 376 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 376 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
