module pdec_pt (
  input  logic         clk,
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid
);

  // no reset, so a core reset never interrupts the bus
  logic [256:0] north_stage;
  logic [256:0] south_stage_n;

  // The south stage holds the complement. The kit's flops have only an
  // inverted output, so each stage then drives the next without an inverter.
  always_ff @(posedge clk) begin
    north_stage   <= {pt_in_valid, pt_in_data};
    south_stage_n <= ~north_stage;
  end

  assign {pt_out_valid, pt_out_data} = ~south_stage_n;

endmodule
