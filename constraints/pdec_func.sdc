# clocks
create_clock -name clk -period $clk_period [get_ports clk]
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

# scan chains
# The chains shift only in shift mode. Here scan_in is ignored behind scan_en and scan_out
# carries no function, so both are bounded to one core period instead of timed to a budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# hold of the chains matters only while they shift, and shift mode times it.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
