# clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the three macro types have typical views only, so they take a wider derate
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# modem top drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stage of their
# synchronizers, so the path is bounded to one core period instead of being timed to a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# Every register path between the two clocks ends in a synchronizer or in a held word that a
# synchronized handshake qualifies, so it is bounded to one core period, which keeps a held
# word settled long before its qualifier can take it. The bounds start at registers only,
# because scan_en is timed against both clocks in shift mode and must keep its own budget.
set core_registers [all_registers -clock clk -clock_pins]
set ring_registers [all_registers -clock ring_clk -clock_pins]
set_max_delay $clk_period -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from $ring_registers -to [get_clocks clk]
# the two clocks have no phase relation, so a hold check between their registers means nothing.
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
