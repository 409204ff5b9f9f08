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
  input  logic [3:0]  write_position,
  input  logic [9:0]  write_select,
  input  logic [QUEUE_DEPTH-1:0] tap,
  input  logic        check_valid,
  input  logic        check_first,
  input  logic        check_last,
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

  // message magnitude with the offset of one
  function automatic logic signed [5:0] offset_magnitude(input logic [4:0] minimum);
    return (minimum == 5'd0) ? 6'sd0 : $signed({1'b0, minimum - 5'd1});
  endfunction

  // old message of this edge
  logic [4:0]        old_min1;
  logic [4:0]        old_min2;
  logic [3:0]        old_index;
  logic [9:0]        old_signs;
  logic              old_negative;
  logic signed [5:0] old_negated;
  logic signed [5:0] old_negated_next;

  assign old_min1 = message[4:0];
  assign old_min2 = message[9:5];
  assign old_index = message[13:10];
  assign old_signs = message[23:14];
  assign old_negative = (^old_signs) ^ (|(old_signs & old_select));

  // both candidates in both signs are formed beside the position compare, which then only selects
  always_comb begin
    if (old_zero) begin
      old_negated_next = '0;
    end else if (old_position == old_index) begin
      old_negated_next = old_negative ? offset_magnitude(old_min2) : -offset_magnitude(old_min2);
    end else begin
      old_negated_next = old_negative ? offset_magnitude(old_min1) : -offset_magnitude(old_min1);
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
  logic [4:0] min1_next;
  logic [4:0] min2_next;
  logic [3:0] index_next;
  logic [9:0] signs_next;
  logic       product_next;

  assign min1_prior = first ? 5'd31 : min1;
  assign min2_prior = first ? 5'd31 : min2;
  assign below_min1 = q_magnitude < min1_prior;
  assign below_min2 = q_magnitude < min2_prior;

  always_comb begin
    if (below_min1) begin
      min1_next = q_magnitude;
      min2_next = min1_prior;
      index_next = position;
    end else begin
      min1_next = min1_prior;
      min2_next = below_min2 ? q_magnitude : min2_prior;
      index_next = first ? 4'd0 : index;
    end
    for (int e = 0; e < MAX_DEGREE; e++) begin
      if (select[e]) begin
        signs_next[e] = q[7];
      end else begin
        signs_next[e] = signs[e] & !first;
      end
    end
    product_next = first ? q[7] : product ^ q[7];
  end

  always_ff @(posedge push_clk) begin
    min1 <= min1_next;
    min2 <= min2_next;
    index <= index_next;
    signs <= signs_next;
    product <= product_next;
  end

  // Q queue, shifted on every push
  logic [7:0] queue [QUEUE_DEPTH];

  always_ff @(posedge push_clk) begin
    queue[0] <= q;
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue[i-1];
    end
  end

  // layer result, taken with the last update, also the message write buffer
  logic [4:0] final_min1;
  logic [4:0] final_min2;
  logic [3:0] final_index;
  logic [9:0] final_signs;
  logic       final_product;

  always_ff @(posedge final_clk) begin
    final_min1 <= min1_next;
    final_min2 <= min2_next;
    final_index <= index_next;
    final_signs <= signs_next;
    final_product <= product_next;
  end

  // new message a cycle ahead of its APP value
  logic              new_negative;
  logic signed [5:0] new_message;
  logic [7:0]        entry;
  logic signed [8:0] new_sum;
  logic signed [7:0] new_app;
  logic [7:0]        app_result;

  assign new_negative = final_product ^ (|(final_signs & write_select));

  always_ff @(posedge main_clk) begin
    if (write_position == final_index) begin
      new_message <= new_negative ? -offset_magnitude(final_min2) : offset_magnitude(final_min2);
    end else begin
      new_message <= new_negative ? -offset_magnitude(final_min1) : offset_magnitude(final_min1);
    end
  end

  always_comb begin
    entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry = entry | (queue[i] & {8{tap[i]}});
    end
    new_sum = 9'($signed(entry)) + 9'(new_message);
    if (new_sum > 9'sd127) begin
      new_app = 8'sd127;
    end else if (new_sum < -9'sd128) begin
      new_app = -8'sd128;
    end else begin
      new_app = new_sum[7:0];
    end
  end

  always_ff @(posedge main_clk) begin
    app_result <= new_app;
  end

  // syndrome of the row over the check reads, from the sign of each rotated APP value
  logic hard;
  logic parity;
  logic parity_next;
  logic fail;

  assign hard = app_in[7];
  assign parity_next = check_first ? hard : parity ^ hard;

  always_ff @(posedge main_clk) begin
    if (check_valid) begin
      parity <= parity_next;
    end
    fail <= check_valid & check_last & parity_next;
  end

  // lanes at or beyond the lifting size put out zero
  assign app_out = lane_enable ? app_result : 8'd0;
  assign message_out = lane_enable ? {final_signs, final_index, final_min2, final_min1} : 24'd0;
  assign check_fail = lane_enable & fail;

endmodule
