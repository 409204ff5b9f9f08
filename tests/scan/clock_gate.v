// every integrated clock gate of the netlist maps onto this model
module scan_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
