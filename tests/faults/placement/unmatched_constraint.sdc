# a budget on a port that the block does not have
set_input_delay -clock clk 100 [get_ports llr_parity]
