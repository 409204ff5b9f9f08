module pdec_shift #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic [5:0]           lift,
  input  logic [4:0]           shift,
  input  logic [LANES*8-1:0]   data_in,
  output logic [LANES*8-1:0]   data_out
);

  localparam int GROUPS = LANES / 8;

  // control copies, one beside each group of eight lanes
  logic [GROUPS-1:0][4:0] group_shift;
  logic [GROUPS-1:0][5:0] group_wrap;
  logic [GROUPS-1:0][7:0] group_enable;
  logic [5:0]             wrap;

  assign wrap = lift - {1'b0, shift};

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_shift[g] <= shift;
      group_wrap[g] <= wrap;
      for (int i = 0; i < 8; i++) begin
        group_enable[g][i] <= (8 * g + i) < lift;
      end
    end
  end

  // out[k] = in[(k + shift) mod lift], from in >> shift below lift - shift and in << (lift - shift) above
  logic [7:0] right [6][LANES];
  logic [7:0] left [6][LANES];
  logic [7:0] rotated [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      right[0][k] = data_in[8*k +: 8];
      left[0][k] = data_in[8*k +: 8];
    end
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < LANES; k++) begin
        if (!group_shift[k/8][level]) begin
          right[level+1][k] = right[level][k];
        end else if (k + (1 << level) < LANES) begin
          right[level+1][k] = right[level][k + (1 << level)];
        end else begin
          right[level+1][k] = 8'd0;
        end
        if (!group_wrap[k/8][level]) begin
          left[level+1][k] = left[level][k];
        end else if (k >= (1 << level)) begin
          left[level+1][k] = left[level][k - (1 << level)];
        end else begin
          left[level+1][k] = 8'd0;
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (!group_enable[k/8][k%8]) begin
        rotated[k] = 8'd0;
      end else if (k < group_wrap[k/8]) begin
        rotated[k] = right[5][k];
      end else begin
        rotated[k] = left[5][k];
      end
    end
  end

  logic [LANES*8-1:0] stage;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      stage[8*k +: 8] <= rotated[k];
    end
    data_out <= stage;
  end

endmodule
