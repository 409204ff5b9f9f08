module pdec_lane
  import pdec_bg2_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        active,
  input  logic [23:0] message,
  input  logic        old_zero,
  input  logic [3:0]  old_position,
  input  logic [9:0]  old_select,
  input  logic [7:0]  app_in,
  input  logic        push,
  input  logic        first,
  input  logic [3:0]  position,
  input  logic [9:0]  select,
  input  logic        final_load,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_last,
  input  logic [3:0]  write_position,
  input  logic [9:0]  write_select,
  input  logic [QUEUE_DEPTH-1:0] tap,
  output logic [7:0]  app_out,
  output logic [23:0] message_out,
  output logic        check_fail
);

  logic main_clk;
  logic push_clk;
  logic final_clk;

  pdec_icg u_main_icg (
    .clk       (clk),
    .enable    (rst | (lane_enable & active)),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  pdec_icg u_push_icg (
    .clk       (clk),
    .enable    (rst | (lane_enable & push)),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  pdec_icg u_final_icg (
    .clk       (clk),
    .enable    (rst | (lane_enable & final_load)),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  // old message of this edge
  logic [4:0]        old_min1;
  logic [4:0]        old_min2;
  logic [3:0]        old_index;
  logic [9:0]        old_signs;
  logic [4:0]        old_pick;
  logic [4:0]        old_magnitude;
  logic              old_negative;
  logic signed [5:0] old_negated;
  logic signed [5:0] old_negated_next;

  assign old_min1 = message[4:0];
  assign old_min2 = message[9:5];
  assign old_index = message[13:10];
  assign old_signs = message[23:14];
  assign old_pick = (old_position == old_index) ? old_min2 : old_min1;
  assign old_magnitude = (old_pick == 5'd0) ? 5'd0 : old_pick - 5'd1;
  assign old_negative = (^old_signs) ^ (|(old_signs & old_select));

  always_comb begin
    if (old_zero) begin
      old_negated_next = '0;
    end else if (old_negative) begin
      old_negated_next = $signed({1'b0, old_magnitude});
    end else begin
      old_negated_next = -$signed({1'b0, old_magnitude});
    end
  end

  always_ff @(posedge main_clk) begin
    old_negated <= old_negated_next;
  end

  // Q and its clamped magnitude
  logic signed [8:0] q_sum;
  logic signed [7:0] q;
  logic [7:0]        q_abs;
  logic [4:0]        q_magnitude;

  assign q_sum = 9'($signed(app_in)) + 9'(old_negated);

  always_comb begin
    if (q_sum > 9'sd127) begin
      q = 8'sd127;
    end else if (q_sum < -9'sd128) begin
      q = -8'sd128;
    end else begin
      q = q_sum[7:0];
    end
  end

  assign q_abs = q[7] ? 8'd0 - q : q;
  assign q_magnitude = (q_abs > 8'd31) ? 5'd31 : q_abs[4:0];

  // minimum search
  logic [4:0] min1;
  logic [4:0] min2;
  logic [3:0] index;
  logic [9:0] signs;
  logic       product;
  logic [4:0] min1_prior;
  logic [4:0] min2_prior;
  logic       below_min1;
  logic       below_min2;

  assign min1_prior = first ? 5'd31 : min1;
  assign min2_prior = first ? 5'd31 : min2;
  assign below_min1 = q_magnitude < min1_prior;
  assign below_min2 = q_magnitude < min2_prior;

  always_ff @(posedge push_clk) begin
    if (below_min1) begin
      min1 <= q_magnitude;
      min2 <= min1_prior;
      index <= position;
    end else begin
      min1 <= min1_prior;
      min2 <= below_min2 ? q_magnitude : min2_prior;
      index <= first ? 4'd0 : index;
    end
    for (int e = 0; e < MAX_DEGREE; e++) begin
      if (select[e]) begin
        signs[e] <= q[7];
      end else if (first) begin
        signs[e] <= 1'b0;
      end
    end
    product <= first ? q[7] : product ^ q[7];
  end

  // Q queue, shifted on every push
  logic [8:0] queue [QUEUE_DEPTH];

  always_ff @(posedge push_clk) begin
    queue[0] <= {app_in[7], q};
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue[i-1];
    end
  end

  // layer result, also the message write buffer
  logic [4:0] final_min1;
  logic [4:0] final_min2;
  logic [3:0] final_index;
  logic [9:0] final_signs;
  logic       final_product;

  always_ff @(posedge final_clk) begin
    final_min1 <= min1;
    final_min2 <= min2;
    final_index <= index;
    final_signs <= signs;
    final_product <= product;
  end

  // new message and APP value
  logic [8:0]        entry;
  logic [4:0]        new_pick;
  logic [4:0]        new_magnitude;
  logic              new_negative;
  logic signed [8:0] new_sum;
  logic signed [7:0] new_app;
  logic              hard;
  logic              parity;
  logic              parity_next;
  logic [7:0]        app_result;
  logic              fail;

  assign new_pick = (write_position == final_index) ? final_min2 : final_min1;
  assign new_magnitude = (new_pick == 5'd0) ? 5'd0 : new_pick - 5'd1;
  assign new_negative = final_product ^ (|(final_signs & write_select));

  always_comb begin
    entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = entry | (queue[i] & {9{tap[i]}});
    end
    if (new_negative) begin
      new_sum = 9'($signed(entry[7:0])) - 9'($signed({1'b0, new_magnitude}));
    end else begin
      new_sum = 9'($signed(entry[7:0])) + 9'($signed({1'b0, new_magnitude}));
    end
    if (new_sum > 9'sd127) begin
      new_app = 8'sd127;
    end else if (new_sum < -9'sd128) begin
      new_app = -8'sd128;
    end else begin
      new_app = new_sum[7:0];
    end
  end

  assign hard = new_app[7];
  assign parity_next = write_first ? hard : parity ^ hard;

  always_ff @(posedge main_clk) begin
    app_result <= new_app;
    parity <= parity_next;
    fail <= write_valid & ((hard != entry[8]) | (write_last & parity_next));
  end

  // lanes at or beyond the lifting size put out zero
  assign app_out = lane_enable ? app_result : 8'd0;
  assign message_out = lane_enable ? {final_signs, final_index, final_min2, final_min1} : 24'd0;
  assign check_fail = lane_enable & fail;

endmodule
