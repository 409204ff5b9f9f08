# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] pdec_common.sdc]
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core ports, every interface at 40% of the shift period
set core_inputs [get_ports {pt_in_data[*] pt_in_valid llr_data[*] llr_valid llr_last trs_data[*] trs_valid trs_first trs_last seq_start seq_lift[*] seq_restore dec_ready}]
set core_outputs [get_ports {pt_out_data[*] pt_out_valid llr_ready trs_ready seq_ready dec_data[*] dec_valid dec_last dec_pass corr_freq[*] corr_time[*] corr_valid}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chains 0 to 7 on clk, chain 8 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# scan enable reaches flops and clock gates of both domains
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
