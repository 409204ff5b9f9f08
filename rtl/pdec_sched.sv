module pdec_sched
  import pdec_bg2_pkg::*;
#(
  parameter int LANES = 32,
  localparam int GROUPS = LANES / 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [5:0]              lift,
  input  logic [3:0]              max_iter,
  input  logic                    load_done,
  input  logic                    load_active,
  input  logic [4:0]              load_rotate,
  input  logic                    check_done,
  input  logic                    check_pass,
  output logic                    path_clk,
  output logic                    decoding,
  output logic                    iteration_start,
  output logic                    scan_valid,
  output logic                    scan_last,
  output logic                    decode_done,
  output logic                    decode_pass,
  output logic [3:0]              decode_iterations,
  output logic                    app_read_enable,
  output logic [5:0]              app_read_address,
  output logic                    write_enable,
  output logic [5:0]              write_column,
  output logic                    msg_read_request,
  output logic [5:0]              msg_read_layer,
  output logic                    msg_write_request,
  output logic [5:0]              msg_write_layer,
  output logic [4:0]              forward_shift,
  output logic [4:0]              reverse_shift,
  output logic [LANES-1:0]        lane_enable,
  output logic [GROUPS-1:0]       lane_active,
  output logic [GROUPS-1:0]       old_zero,
  output logic [GROUPS-1:0][3:0]  old_position,
  output logic [GROUPS-1:0][9:0]  old_select,
  output logic [GROUPS-1:0]       push,
  output logic [GROUPS-1:0]       first,
  output logic [GROUPS-1:0][3:0]  position,
  output logic [GROUPS-1:0][9:0]  select,
  output logic [GROUPS-1:0]       final_load,
  output logic [GROUPS-1:0]       check_valid,
  output logic [GROUPS-1:0]       check_first,
  output logic [GROUPS-1:0]       check_last,
  output logic [GROUPS-1:0][3:0]  write_position,
  output logic [GROUPS-1:0][9:0]  write_select,
  output logic [GROUPS-1:0][QUEUE_DEPTH-1:0] tap
);

  localparam int SCAN_COLUMNS = 10;
  localparam int GAP_CYCLES = 206;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    CHECK,
    SCAN,
    DECIDE
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] column;
    logic [4:0] shift;
    logic       last;
    logic [3:0] position;
    logic [5:0] layer;
    logic       check;
  } read_t;

  state_t     state;
  logic [3:0] iteration;
  logic       issue;

  // lifting size as odd part and power of two, which also gives the set index
  logic [2:0] lift_zeros;
  logic [3:0] lift_odd;
  logic [3:0] iteration_limit;

  logic [2:0] zeros;
  logic       found;

  always_comb begin
    zeros = 3'd0;
    found = 1'b0;
    for (int j = 0; j < 5; j++) begin
      if (lift[j]) begin
        found = 1'b1;
      end else if (!found) begin
        zeros = zeros + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lift_zeros <= zeros;
    lift_odd <= 4'(lift >> zeros);
    iteration_limit <= (max_iter == 4'd0) ? 4'd1 : max_iter;
  end

  // value mod (odd << power) for a value below 32
  function automatic logic [4:0] reduce(input logic [4:0] value, input logic [2:0] power, input logic [3:0] odd);
    logic [4:0] upper;
    logic [4:0] remainder;
    upper = value >> power;
    remainder = upper;
    for (int a = 1; a < 16; a += 2) begin
      if (odd == 4'(a)) begin
        remainder = 5'(upper % a);
      end
    end
    return 5'((remainder << power) | (value & ((5'd1 << power) - 5'd1)));
  endfunction

  // edge fetch, two entries ahead of the read
  logic [7:0] fetch_index;
  logic [3:0] fetch_position;
  logic [5:0] fetch_layer;
  logic       fetching;
  edge_t      fetch_entry;
  read_t      next_read;
  read_t      head_read;
  logic       head_move;
  logic       next_move;

  assign fetch_entry = edge_entry(fetch_index);
  assign head_move = !head_read.valid | issue;
  assign next_move = !next_read.valid | head_move;

  always_ff @(posedge clk) begin
    if (rst || !fetching) begin
      fetch_index <= '0;
      fetch_position <= '0;
      fetch_layer <= '0;
      next_read.valid <= 1'b0;
      head_read.valid <= 1'b0;
    end else begin
      if (next_move) begin
        next_read.valid <= fetch_index < 8'(EDGES);
        next_read.column <= fetch_entry.column;
        next_read.shift <= fetch_entry.shift[lift_odd[3:1]];
        next_read.last <= fetch_entry.last;
        next_read.position <= fetch_position;
        next_read.layer <= fetch_layer;
        next_read.check <= state == CHECK;
        if (fetch_index < 8'(EDGES)) begin
          fetch_index <= fetch_index + 8'd1;
          fetch_position <= fetch_entry.last ? 4'd0 : fetch_position + 4'd1;
          fetch_layer <= fetch_layer + 6'(fetch_entry.last);
        end
      end
      if (head_move) begin
        head_read <= next_read;
        head_read.shift <= reduce(next_read.shift, lift_zeros, lift_odd);
      end
    end
  end

  // read holds
  logic [COLUMNS-1:0] pending;
  logic [3:0]         hold_count;
  logic               issued_all;
  logic               column_pending;

  // A column past the table's end reads as not pending.
  always_comb begin
    column_pending = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (head_read.column == 6'(c)) begin
        column_pending = pending[c];
      end
    end
  end

  // the syndrome reads wait only for the last writes of the iteration
  assign issue = head_read.valid && !column_pending
               && ((state == RUN && (!head_read.last || hold_count == 4'd0)) || state == CHECK);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      hold_count <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (issue && !head_read.check && head_read.column == 6'(c)) begin
          pending[c] <= 1'b1;
        end else if (write_enable && write_column == 6'(c)) begin
          pending[c] <= 1'b0;
        end
      end
      if (issue && !head_read.check && head_read.last) begin
        hold_count <= head_read.position;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

  // iteration control
  logic [3:0] scan_index;
  logic       scan_read;
  logic       drained;

  assign drained = issued_all && pending == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      iteration <= '0;
      fetching <= 1'b0;
      issued_all <= 1'b0;
      scan_index <= '0;
      iteration_start <= 1'b0;
      decode_done <= 1'b0;
      decode_pass <= 1'b0;
      decode_iterations <= '0;
    end else begin
      iteration_start <= 1'b0;
      decode_done <= 1'b0;
      if (issue && !head_read.check && head_read.last && head_read.layer == 6'(LAYERS - 1)) begin
        issued_all <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (load_done) begin
            state <= RUN;
            iteration <= '0;
            fetching <= 1'b1;
            issued_all <= 1'b0;
            iteration_start <= 1'b1;
          end
        end
        RUN: begin
          if (issue && head_read.last && head_read.layer == 6'(LAYERS - 1)) begin
            state <= CHECK;
            fetching <= 1'b0;
          end
        end
        CHECK: begin
          fetching <= 1'b1;
          if (issue && head_read.last && head_read.layer == 6'(LAYERS - 1)) begin
            state <= SCAN;
            fetching <= 1'b0;
            scan_index <= '0;
          end
        end
        SCAN: begin
          fetching <= 1'b1;
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'(SCAN_COLUMNS - 1)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (check_done) begin
            if (check_pass || iteration + 4'd1 == iteration_limit) begin
              state <= IDLE;
              fetching <= 1'b0;
              decode_done <= 1'b1;
              decode_pass <= check_pass;
              decode_iterations <= iteration + 4'd1;
            end else begin
              state <= RUN;
              iteration <= iteration + 4'd1;
              issued_all <= 1'b0;
              iteration_start <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign scan_read = state == SCAN;

  assign decoding = state != IDLE;

  pdec_icg u_path_icg (
    .clk       (clk),
    .enable    (rst | load_active | decoding),
    .scan_en   (scan_en),
    .gated_clk (path_clk)
  );

  // read pipeline, stage n holds the edge read n cycles earlier
  read_t      stage [5];
  logic [2:0] scan_stage;
  logic [2:0] scan_final;

  always_ff @(posedge clk) begin
    stage[0] <= head_read;
    stage[0].valid <= issue && !rst;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
    if (stage[1].shift != 5'd0) begin
      stage[2].shift <= 5'(lift - {1'b0, stage[1].shift});
    end
    stage[3] <= stage[2];
    stage[4] <= stage[3];
    for (int n = 1; n < 5; n++) begin
      stage[n].valid <= stage[n-1].valid && !rst;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      app_read_enable <= 1'b0;
      scan_stage <= '0;
      scan_final <= '0;
    end else begin
      app_read_enable <= issue | scan_read;
      scan_stage <= {scan_stage[1:0], scan_read};
      scan_final <= {scan_final[1:0], scan_read && scan_index == 4'(SCAN_COLUMNS - 1)};
    end
  end

  always_ff @(posedge clk) begin
    app_read_address <= scan_read ? 6'(scan_index) : head_read.column;
  end

  assign scan_valid = scan_stage[2];
  assign scan_last = scan_final[2];
  assign forward_shift = stage[1].shift;
  assign msg_read_request = stage[0].valid && !stage[0].check && stage[0].position == 4'd0 && iteration != 4'd0;
  assign msg_read_layer = stage[0].layer;

  // write-back sequence of one layer at a time
  logic       layer_end;
  logic       write_busy;
  logic [3:0] write_index;
  logic [3:0] write_final;
  logic [5:0] write_layer;

  assign layer_end = stage[3].valid && !stage[3].check && stage[3].last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_busy <= 1'b0;
      write_index <= '0;
      msg_write_request <= 1'b0;
    end else begin
      msg_write_request <= layer_end;
      if (layer_end) begin
        write_busy <= 1'b1;
        write_index <= '0;
      end else if (write_busy) begin
        write_busy <= write_index != write_final;
        write_index <= write_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (layer_end) begin
      write_final <= stage[3].position;
      write_layer <= stage[3].layer;
      msg_write_layer <= stage[3].layer;
    end
  end

  // column and reverse shift of each edge between read and write-back
  logic       queue_clk;
  logic [3:0] queue_count;
  logic [3:0] queue_count_next;
  logic [3:0] pop_tap;
  logic       pop;
  logic       pop_ahead;
  logic       pop_first_ahead;
  logic [5:0] pop_layer;
  logic [10:0] queue [QUEUE_DEPTH];
  logic [10:0] queue_entry;

  pdec_icg u_queue_icg (
    .clk       (clk),
    .enable    (rst | (stage[4].valid & !stage[4].check)),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[0] <= {stage[4].column, stage[4].shift};
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue[i-1];
    end
  end

  assign queue_count_next = queue_count + 4'(stage[4].valid && !stage[4].check) - 4'(pop);
  // A tap past the queue's end, only with the queue empty, reads as zero.
  always_comb begin
    queue_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop_tap == 4'(i)) begin
        queue_entry = queue[i];
      end
    end
  end
  assign reverse_shift = load_active ? load_rotate : queue_entry[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      pop_ahead <= 1'b0;
      pop <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      pop_ahead <= write_busy;
      pop <= pop_ahead;
    end
    pop_tap <= queue_count_next - 4'd1;
    pop_layer <= write_layer;
  end

  // APP write three cycles after the pop, through the reverse shift
  logic [2:0]      write_stage_valid;
  logic [2:0]      write_stage_first;
  logic [2:0][5:0] write_stage_column;
  logic [2:0][5:0] write_stage_layer;
  logic            pop_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_stage_valid <= '0;
    end else begin
      write_stage_valid <= {write_stage_valid[1:0], pop};
    end
    write_stage_first <= {write_stage_first[1:0], pop_first};
    write_stage_column <= {write_stage_column[1:0], queue_entry[10:5]};
    write_stage_layer <= {write_stage_layer[1:0], pop_layer};
    pop_first_ahead <= write_index == 4'd0;
    pop_first <= pop_first_ahead;
  end

  assign write_enable = write_stage_valid[2];
  assign write_column = write_stage_column[2];

  // lane control, one copy for each group of eight lanes
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        lane_enable[8*g+i] <= (8 * g + i) < lift;
      end
      old_position[g] <= stage[2].position;
      old_select[g] <= 10'd1 << stage[2].position;
      position[g] <= stage[3].position;
      select[g] <= 10'd1 << stage[3].position;
      first[g] <= stage[3].position == 4'd0;
      check_first[g] <= stage[3].position == 4'd0;
      check_last[g] <= stage[3].last;
      write_position[g] <= write_index;
      write_select[g] <= 10'd1 << write_index;
      tap[g] <= QUEUE_DEPTH'(1) << (queue_count_next - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        lane_active[g] <= 1'b0;
        old_zero[g] <= 1'b1;
        push[g] <= 1'b0;
        final_load[g] <= 1'b0;
        check_valid[g] <= 1'b0;
      end else begin
        lane_active[g] <= state != IDLE;
        old_zero[g] <= iteration == 4'd0;
        push[g] <= stage[3].valid && !stage[3].check;
        final_load[g] <= stage[3].valid && !stage[3].check && stage[3].last;
        check_valid[g] <= stage[3].valid && stage[3].check;
      end
    end
  end

  // schedule checks
  logic [15:0] cycle;
  logic [15:0] iteration_cycles;
  logic [15:0] gap_cycles;
  logic [15:0] last_read_cycle [LAYERS];
  logic        drained_before;
  logic        last_write;

  assign last_write = drained && !drained_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      drained_before <= 1'b0;
    end else begin
      cycle <= cycle + 16'd1;
      drained_before <= drained;
    end
    if (stage[0].valid && !stage[0].check && stage[0].last) begin
      last_read_cycle[stage[0].layer] <= cycle;
    end
    if (issue && !head_read.check && head_read.layer == 6'd0 && head_read.position == 4'd0) begin
      iteration_cycles <= 16'd1;
    end else begin
      iteration_cycles <= iteration_cycles + 16'd1;
    end
    if (last_write) begin
      gap_cycles <= 16'd1;
    end else begin
      gap_cycles <= gap_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      iteration_length: assert (!last_write || iteration_cycles == 16'(ITERATION_CYCLES));
      layer_loop: assert (!(write_enable && write_stage_first[2]) || cycle + 16'd1 - last_read_cycle[write_stage_layer[2]] <= 16'd10);
      one_layer_written: assert (!(layer_end && write_busy && write_index != write_final));
      iteration_gap: assert (!(issue && !head_read.check && head_read.layer == 6'd0 && head_read.position == 4'd0 && iteration != 4'd0) || gap_cycles + 16'd1 <= 16'(GAP_CYCLES));
      written_before_scan: assert (state != SCAN || pending == '0);
      queue_bound: assert (queue_count <= 4'(QUEUE_DEPTH));
      column_in_table: assert (!head_read.valid || head_read.column < 6'(COLUMNS));
      pop_in_queue: assert (!pop || pop_tap < 4'(QUEUE_DEPTH));
    end
  end

endmodule
