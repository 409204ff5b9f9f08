# llr_ready loses its output delays
unset_output_delay -clock clk [get_ports llr_ready]
